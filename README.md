# ANC block

The active road-noise canceller of the automotive SoC: four accelerometer
references and four cabin microphones at 4 kHz in, two door speakers out,
a zero-latency 1,024-tap FIR on clk_fir (73.728 MHz) adapted in the
background by a delayless subband filtered-error NLMS on clk_core (84 MHz),
with AXI4-Lite registers on clk_cfg (42 MHz), two OCCs and nine kit SRAMs,
in sky130hd. The specification is doc/plan.rst, the port and register
behaviour doc/interface.rst, the integration notes doc/integration.rst and
the review table doc/design_review.rst. Run records are in runs/.

![Placed design, cells coloured by unit](doc/layout.png)

Placement at commit a6583fd with later constraint edits, 2,866 x 2,211 um die: FIR lanes and
tapload blue, filterbank green, NLMS red, transform orange, clock-crossing
purple, registers grey, clock and reset control black, SRAMs light grey
(four tap banks and the history on the west, weights on the south-east,
subband history and secondary path on the north-east).

**Status: not signed off.** See "Open" below.

## Test command

`make ci` (called by .ci/run). It runs `signoff run signoff/anc.toml --only
lock,design,bench,coverage,mutants`, the project's own checks (OCC
simulation, four-state simulation, clock-gating test, RAM-init test), the
flow from synthesis through scan stitching and detailed placement with the
constraint check per mode and the floorplan check (`make ci-flow`), and
`signoff run --early` on the placed database (`make early`). The installed
`signoff` command is the project's sign-off and a required tool, together
with Verilator, Icarus, Yosys, OpenROAD, OpenROAD-flow-scripts and the
sky130A kit.

Flow targets, each stage saving a database in build/flow/anc: `make synth
floorplan pdn place cts repair route final gds`. Own checks outside CI:
`python3 tests/scan/run_shift.py` (scan shift through all 8 chains on the
stitched netlist, about 7 minutes), `make units` (unit benches).

## Targets against results

SRAM-based figures are estimates (the kit's SRAMs have typical-only
models). Each figure names the run or check that produced it.

| Target | Limit | Result | Source |
|---|---|---|---|
| Bench, bit exact to model/anc.py | pass, under 40 s | pass, 10 runs, about 21 s | signoff --only lock,design,bench, commit 0448f53 |
| Mutants caught | 26 of 30, control 14 of 20 | 28 of 30, control 19 of 20 | signoff --only mutants, commit 0448f53 |
| Latency, last reference to speaker 1 | 140 clk_fir cycles | 137 | FIGURE latency_cycles |
| Adaptation time | 336,000 clk_core cycles | 18,438 (workload run) | FIGURE block_cycles |
| OCC test, both domains | pass | 103 passed | tests/occ |
| Four-state test | no unknown control output | 9 passed | tests/xprop |
| Root gates closed in idle and after samples stop | pass | 32 passed | tests/gating |
| RAMs zero after reset | pass | 37 passed | tests/raminit |
| Starting utilization, aspect | 46%, 1.3:1 | 45.95%, core 2,845.6 x 2,189.6 um (1.2996:1) | scripts/check_floorplan.py |
| Cells | about 38,000 as placed | 81,548 synthesized; 83,815 placed without taps | runs/02-placement-trial.rst |
| Scan chains | 8, within 10% | 8 of 2,661 to 2,662 flops, 2 lockups | flow/stitch.tcl, scripts/check_chains.py |
| Placed setup, ss, func | within 5% of each period | clk_core -0.032, clk_fir +2.425, clk_cfg +5.097 ns | make slack_place_func, runs/02 |
| Insertion, skew per domain | 3.8 ns, 0.6 ns | trial: 6.6-7.8 / 6.5-8.8 / 13.5-14.0 ns; rework under way | runs/03-clock-tree-trial.rst |
| Setup and hold after routing, idle ratio, IR drop, DRC, LVS | requirements section 6 | not yet measured | open |

## Open

- The clock trees miss the 3.8 ns insertion cap and the 0.6 ns skew limit
  (runs/03); the reworked clock stage is not yet in the flow.
- No routed database, GDS, sign-off timing, power, IR drop, DRC or LVS yet.
- The cell count is about twice the requirements' estimate; the locked
  planned size (76,000 cells) is itself twice the requirements' 38,000.
  LANES stays at 8 (6 and 7 need a lane crossbar the architecture lacks).
- Mutant survivors: an fbank delay-line tap reset that the running clock
  hides, and two mutants that change only power (the bench cannot see
  power). The fir_slow bench run clocks clk_fir at a third of its rate.
- Unit benches under tests/unit are not in CI; the fir unit bench predates
  the corrected swap rule.

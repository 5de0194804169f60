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

**Status: not signed off.** The flow reaches global routing; detailed routing and sign-off are open. See "Open" below.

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

Flow targets, each stage saving a database in build/flow/anc and rebuilt
when its sources' content changes: `make synth floorplan pdn place cts
repair route final gds views`. `make signoff` builds to GDS and the hand-off
views, runs `signoff run signoff/anc.toml` in full and then the project's own
scripts (`make own-checks`: the tests above, scan shift through every chain
on the final netlist, chain balance, floorplan targets, insertion and skew
per mode and corner, idle ratio), whatever each finds.

## Targets against results

SRAM-based figures are estimates (the kit's SRAMs have typical-only
models). Each figure names the run or check that produced it. Timing figures
are from placement with estimated parasitics; nothing is routed yet.

| Target | Limit | Result | Source |
|---|---|---|---|
| Bench, bit exact to model/anc.py | pass, under 40 s | pass, 10 runs, about 21 s | signoff --only lock,design,bench, commit 0448f53 |
| Coverage, lines and branches | 90% | 98.2% and 96.9% | signoff --only coverage, commit 8e574f2 |
| Mutants caught | 26 of 30, control 14 of 20 | 28 of 30, control 19 of 20 | signoff --only mutants, commit 0448f53 |
| Latency, last reference to speaker 1 | 140 clk_fir cycles | 137 | FIGURE latency_cycles |
| Adaptation time | 336,000 clk_core cycles | 18,438 (workload run) | FIGURE block_cycles |
| OCC test, both domains | pass | 103 passed | tests/occ |
| Four-state test | no unknown control output | 9 passed | tests/xprop |
| Root gates closed in idle and after samples stop | pass | 32 passed | tests/gating |
| RAMs zero after reset | pass | 37 passed | tests/raminit |
| Starting utilization, aspect | 46%, 1.3:1 | 45.95%, core 2,845.6 x 2,189.6 um (1.2996:1) | scripts/check_floorplan.py |
| Cells | about 38,000 as placed | 81,548 synthesized; 83,815 placed without taps | runs/02-placement-trial.rst |
| Scan chains | 8, within 10% | 8 of 2,661 to 2,662 flops, 2 lockups | scripts/check_chains.py, commit c00f32f |
| Scan shift through every chain | pass | 8 passed on the 17:41 placement | tests/scan/run_shift.py |
| Placed setup, ss, func | within 5% of each period | clk_core -0.032, clk_fir +2.425, clk_cfg +5.097 ns | make slack, runs/02 |
| Setup and hold after the tree, func | met | setup -0.145 ns (clk_core), hold +0.079 ns, estimated | runs/05 |
| Insertion, ss, func and capture | 3.8 ns | clk_core 3.99, clk_fir 3.62, clk_cfg 3.82 ns | runs/04 |
| Insertion, ss, shift | 3.8 ns | 5.00 (core), 4.67 (fir) ns | runs/04 |
| Insertion, ff, every mode | 3.8 ns | at most 1.97 ns | runs/04 |
| Skew per domain, every mode and corner | 0.6 ns | at most 0.44 ns | runs/04 |
| cfg_clk against the AXI port registers | 0.25 ns | +0.065 ns | runs/04 |
| Global routing overflow | 0 | 318 (met3 267), 2.5 minutes | runs/05 |
| Routing DRC, LVS, IR drop, power, idle ratio | requirements section 6 | not measured: detailed routing not finished | runs/05 |

## Open

- Global routing ends with 318 overflows (met3 267) and 1,097 antenna
  violations before repair (runs/05); detailed routing had not finished, so
  there is no routed database, GDS, extracted timing, power, IR drop, DRC or
  LVS yet, and `make signoff` has not been run to a verdict.
- Clock insertion misses 3.8 ns at ss by 0.19 ns (clk_core) and 0.02 ns
  (clk_cfg) in func and capture, and by about 1 ns in shift, where scan_clk
  must travel from the south edge to both OCCs (runs/04). 166 register clock
  pins are estimated over the 150 ps slew limit.
- The idle ratio (`make idle-ratio`: signoff's power check on the workload
  and idle runs, then scripts/idle_ratio.py over standard cells) has not run,
  since no final database exists; its bad-input test ran on made-up report
  folders only.
- The cell count is about twice the requirements' estimate; the locked
  planned size (76,000 cells) is itself twice the requirements' 38,000.
  LANES stays at 8 (6 and 7 need a lane crossbar the architecture lacks).
- Mutant survivors: an fbank delay-line tap reset that the running clock
  hides, and two mutants that change only power. The fir_slow bench run
  clocks clk_fir at a third of its rate.
- The hand-off SDC files source /opt/signoff/sdc.tcl for `at_mean_arrival`.
- Unit benches under tests/unit are not in CI; the fir unit bench predates
  the corrected swap rule.

RTL is frozen at commit 84ff7bf (doc/plan.rst, RTL freeze).

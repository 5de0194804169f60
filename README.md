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

Placement of the signed-off run (runs/06, flow5, commit 4369362), 2,866 x
2,211 um die: FIR lanes and tapload blue, filterbank green, NLMS red,
transform orange, clock-crossing purple, registers grey, clock and reset
control black, SRAMs light grey (four tap banks and the history on the
west, weights on the south-east, subband history and secondary path on the
north-east).

**Status: not signed off.** `make signoff` ran from an empty build folder to
GDS and through every check (commit 4369362, run record runs/06): SIGNOFF
FAIL, on the checks clocks and electrical alone. Their misses are now in
signoff/pending, and a re-run of those two checks on the same database reads
both OPEN. Setup and hold are met in func, shift and capture at every corner,
routing, antennas, DRC and LVS are clean; clock-pin slew, SRAM-pin slew and
capacitance, clock insertion and skew, and the idle ratio miss their
targets, and the two clock inputs lack port buffers. See "Open" below and
signoff/pending.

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
repair groute route final gds views`. `groute` stops if global routing
leaves overflow; `route` runs detailed routing, antenna repair and the
timing ECO in one session. Stages run on 6 threads and detailed routing on
8 (NUM_CORES, ROUTE_CORES); results repeat only at the same counts.
`make signoff` builds to GDS and the hand-off views, then runs `signoff run
signoff/anc.toml` in full and, beside it, the project's own scripts (`make
own-checks`: the tests above, scan shift through every chain on the final
netlist, chain balance, floorplan targets, insertion and skew per mode and
corner from the extracted views, idle ratio), whatever each finds.
FLOW_BUILD names another build folder; SIGNOFF_RECORD=--record renews
runs/signoff.csv.

## Targets against results

SRAM-based figures are estimates (the kit's SRAMs have typical-only
models). Unless the row says otherwise, figures are from `make signoff` on
build folder flow5, commit 4369362 (runs/06).

| Target | Limit | Result | Source |
|---|---|---|---|
| Bench, bit exact to model/anc.py | pass, under 40 s | pass, 15 items | signoff bench |
| Coverage, lines and branches | 90% | 98.2% and 96.9% | signoff coverage, commit 8e574f2 |
| Mutants caught | 85% of 30, 70% of 20 control | pass (survivors 12, 15, 104 listed in its notes) | signoff mutants |
| Gate-level bench, synthesized and final netlists | pass | pass, 20 items | signoff gatesim |
| Equivalence final to synthesized, netlist to RTL | proved | pass | signoff equiv, rtl |
| Latency, last reference to speaker 1 | 140 clk_fir cycles | 137 | FIGURE latency_cycles |
| Adaptation time | 336,000 clk_core cycles | 18,438 (workload run) | FIGURE block_cycles |
| OCC, four-state, gating, RAM-init tests | pass | 103, 9, 32, 37 passed | make test (own checks) |
| Starting utilization, aspect | 46%, 1.3:1 | 45.95%, core 2,845.6 x 2,189.6 um (1.2996:1) | scripts/check_floorplan.py |
| Cells | about 38,000 (planned 76,000) | 81,539 synthesized; 83,908 placed and 90,932 final without taps and fill (3,208 clock, 760 hold, 3,600 diodes) | signoff size; final database |
| Scan chains | 8, within 10% | 8 of 2,661 to 2,662 flops, 2 lockups | scripts/check_chains.py on the final database |
| Scan shift through every chain | pass | 8 passed on the final netlist | tests/scan/run_shift.py |
| Setup and hold, func, shift, capture, ss/tt/ff | met | met, 63 of 63 items; worst setup +0.096 ns, hold +0.050 ns | signoff slack |
| Insertion, ss, func and capture | 3.8 ns | clk_core 4.189, clk_fir 4.051, clk_cfg 3.589 ns | scripts/clock_report.tcl, extracted |
| Insertion, ss, shift | 3.8 ns | clk_core 5.457, clk_fir 5.271 ns | scripts/clock_report.tcl, extracted |
| Insertion, ff, every mode | 3.8 ns | at most 2.447 ns | scripts/clock_report.tcl, extracted |
| Skew per domain | 0.6 ns | ss: core 0.731, fir 0.858, cfg 0.140; ff: fir 0.630 | scripts/clock_report.tcl, extracted |
| cfg_clk against the AXI port registers | 0.25 ns | -0.002 ns (ss), +0.032 ns (ff) | scripts/clock_report.tcl; port skew passes in signoff clocks |
| Clock-pin slew at tt | 150 ps | 205 of 21,304 pins over, worst 718 ps | signoff clocks |
| Slew and capacitance | Liberty, 1.5 ns | 21 pins over at ss (tie net, 4.07 ns), 2 SRAM outputs over 27.56 fF | signoff electrical |
| A buffer at each switching port | every port | clk_core and clk_fir have none | signoff electrical |
| Global routing overflow | 0 | 0 | runs/06 |
| Routing rules, antennas | clean | clean | signoff routing, antenna |
| DRC, LVS | clean | DRC clean (3 of 3), LVS clean | signoff drc, lvs |
| Power, workload, tt | report | 19.56 mW (18 of it the nine SRAMs' 2 mW each, from the configuration) | signoff power |
| Static IR drop, fed at the met5 pins | 3% per rail | VDD 0.02%, VSS 0.01% | signoff ir |
| Idle ratio, standard cells | 15% | 28.2% (0.380 against 1.347 mW) | make idle-ratio |

## Open

- Clock-pin slew: 205 register clock pins over 150 ps at tt. The leaves are
  split by register count, so a gated net whose registers are scattered
  (u_fir/drop_count and its group, 1,061 x 990 um) gets one clkinv_16 for a
  millimetre of wire. Leaves of 40 registers had routed without overflow
  but gave 3,881 pins over (runs/06).
- Clock insertion over 3.8 ns at ss (core 4.189, fir 4.051 ns in func and
  capture) and about 1.4 ns more in shift, where scan_clk travels from the
  south edge to both OCCs, an architecture budget fault; skew over 0.6 ns at
  ss (0.73 core, 0.86 fir) and at ff for clk_fir (0.630 ns).
- A conb_1 tie output drives u_hist's constant wmask and addr1[7] pins and
  the tap wrappers' constants over 4,250 um (slew 4.07 ns at ss); two
  u_hist read-data pins carry 28.7 and 30.7 fF against 27.56 fF.
- clk_core and clk_fir reach the OCCs without a port buffer (the flow buffers
  the other inputs, and scan_en and test_mode by hand, but not the clocks).
- Idle ratio 28.2% against 15%: in the idle run 0.308 of 0.380 mW is clock
  power; not yet traced to its nets.
- The cell count is about twice the requirements' estimate; the locked
  planned size (76,000 cells) is itself twice the requirements' 38,000.
  LANES stays at 8 (6 and 7 need a lane crossbar the architecture lacks).
- Mutant survivors (signoff's notes): a reset term of u_hist's scan enable,
  an fbank delay-line tap reset that the running clock hides, and a core
  reset term of u_xform's abandon logic. The fir_slow bench run clocks
  clk_fir at a third of its rate.
- The hand-off SDC files source /opt/signoff/sdc.tcl for `at_mean_arrival`.
- Unit benches under tests/unit are not in CI; the fir unit bench predates
  the corrected swap rule.
- `make signoff` ran in build folder flow5 (started empty) rather than a
  fresh clone; CI runs the flow only through placement.

RTL is frozen at commit 84ff7bf (doc/plan.rst, RTL freeze).

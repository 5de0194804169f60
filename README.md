# ANC block

The active road-noise canceller of the automotive SoC: four accelerometer
references and four cabin microphones at 4 kHz in, two door speakers out,
a zero-latency 1,024-tap FIR on clk_fir (73.728 MHz) adapted in the
background by a delayless subband filtered-error NLMS on clk_core (84 MHz),
with AXI4-Lite registers on clk_cfg (42 MHz), two OCCs and nine kit SRAMs,
in sky130hd. The specification is doc/plan.rst, the port and register
behaviour doc/interface.rst, the integration notes doc/integration.rst and
the review table doc/design_review.rst. Run records are in runs/.

![Routed layout](doc/layout.png)

The routed layout of release 1.0 (final GDS of runs/08, commit 39e9855),
2,866 x 2,211 um: the four tap RAMs and the history RAM on the west in the
fir domain, the subband-history and secondary-path RAMs on the north-east
and the two weight RAMs on the south-east in the core domain, signal routing
on met1 to met4 under the met5 supply straps.

**Status: not signed off.** Two runs reached sign-off in runs/13. The
first is run20 (commit bae8e88, its saved route-stage database after the
first ECO round, taken through the final stage, the views and sign-off):
`SIGNOFF
FAIL anc (not signed off): 24 passed; failed: routing, drc, slack, record;
open: clocks`. Setup missed by 0.139 ns at ss in func and capture at the
fir root gate's enable, whose glue cells stood beside the clk_core pin
(fixed in commit 49f324a, judged at global routing); routing and DRC
failed on one met3 step of a clock trunk (m3.2, not fixed); 90 register
clock pins were over 150 ps at tt (404 in run15). Hold, slew,
capacitance, antennas, LVS, gate-level simulation and equivalence passed.
Clock insertion, core skew and the idle ratio miss their targets and stand
in signoff/pending. The second, run22 (commit 49f324a), met setup in every
mode and corner, the root gate's enable included, but its route ECO's
second and third rounds split leaves again on top of the first round's
splits, overloading their parents: `SIGNOFF FAIL anc (not signed off): 23 passed; failed: routing,
drc, slack, electrical; open: clocks`, with electrical (32 pins
over 1.5 ns at ss), hold (-0.439 ns at ff into the transform store) and
routing and DRC (six and twelve met3 spots on trunks, the same class as
run20's), with core
insertion 5.494 ns and skew 1.679 ns at ss. Commit c3d6a4d splits leaves in
the first round only; it has not been through a run. The table below keeps
run20's figures as the better of the two. runs/signoff.csv, which the
record check compares with, still holds runs/09's figures: neither run
was taken as the reference. See "Open" below.

## Test command

`make ci` (called by .ci/run). It runs `signoff run signoff/anc.toml --only
lock,design,bench,coverage,mutants`, the project's own checks (OCC
simulation, four-state simulation, clock-gating test, RAM-init test), the
unit benches under tests/unit (`make units`, about 45 s), the flow from
synthesis through scan stitching and detailed placement with the
constraint check per mode and the floorplan check (`make ci-flow`), and
`signoff run --early` on the placed database (`make early`). The installed
`signoff` command is the project's sign-off and a required tool, together
with Verilator, Icarus, Yosys, OpenROAD, OpenROAD-flow-scripts and the
sky130A kit.

Flow targets, each stage saving a database in build/flow/anc and rebuilt
when its sources' content changes: `make synth floorplan pdn place cts
repair shift groute route final gds views`. `shift` repairs hold and setup
under sign-off's shift constraints, whose paths from the fir tree into the
clk_cfg tree the flow's own constraints cannot time; `groute` stops if
global routing leaves overflow; `route` runs detailed routing (saved as
`drouted`), antenna repair and the timing ECO, timed with each corner's own
extraction, in one session; further ECO rounds, up to three in all, run
while slew or capacitance misses remain on the extracted wires, and clock
leaves are split in the first round only. Stages run on 6 threads and detailed routing on
8 (NUM_CORES, ROUTE_CORES); results repeat only at the same counts.
`make signoff` builds to GDS and the hand-off views, then runs `signoff run
signoff/anc.toml` in full and, beside it, the project's own scripts (`make
own-checks`: the tests above, scan shift through every chain on the final
netlist, chain balance, floorplan targets, insertion and skew per mode and
corner from the extracted views, idle ratio in the idle run and after a block end), whatever each finds.
FLOW_BUILD names another build folder; SIGNOFF_RECORD=--record renews
runs/signoff.csv.

## Targets against results

Figures are from `make signoff` in a fresh clone of commit 39e9855
(runs/08) unless the row names runs/09 (a fresh clone of commit 94af8e4),
runs/10 (run15, commit 3a245ae), runs/11 (readings of trials and of
run17, commit aa45462, which did not reach sign-off) or runs/13 (run20,
commit bae8e88, its route stage's database after the first ECO round
taken through sign-off). Figures that rest on the
SRAMs' typical-only models are marked *estimate*: every timing path that
starts or ends at an SRAM, the SRAM power (2 mW each, from the
configuration) and so the power and IR-drop figures.

| Target | Limit | Result | Source |
|---|---|---|---|
| Bench, bit exact to model/anc.py | pass, under 40 s | pass, 16 items | signoff bench |
| Coverage, lines and branches | 90% | 98.2% and 96.9% | signoff coverage |
| Mutants caught | 85% of 30, 70% of 20 control | 93.3% and 95% (survivors 12, 15, 104 caught by the unit benches) | signoff mutants; make units |
| Gate-level bench, synthesized and final netlists | pass | pass, 22 items | signoff gatesim |
| Equivalence final to synthesized, netlist to RTL | proved | pass | signoff equiv, rtl |
| Latency, last reference to speaker 1 | 140 clk_fir cycles | 137 | signoff bench figure |
| Adaptation time | 336,000 clk_core cycles | 18,438 (workload run) | signoff bench figure |
| OCC simulation, both domains; four-state, gating, RAM-init tests | pass | 103, 9, 32, 37 passed | make test (own checks) |
| Die outline (goal) | 6,340,000 um2 | 6,337,315 um2, 2,865.8 x 2,211.4 um | signoff placement |
| Starting utilization, aspect | 46%, 1.3:1 | pass, core 2,845.6 x 2,189.6 um | scripts/check_floorplan.py |
| Domain regions | every register in its domain | 2,244 fir and 19,077 core, none outside | scripts/check_floorplan.py |
| Cells | about 38,000 (planned 76,000) | 81,539 synthesized; runs/13: 93,160 placed at the end; runs/10: 93,660 (2,258 clock, 1,671 hold, 4,692 diodes) | signoff size; final database |
| Scan chains | 8, within 10% | 8 of 2,661 flops, 2 lockups | scripts/check_chains.py |
| Scan shift through every chain | pass | 8 passed on the final netlist | tests/scan/run_shift.py |
| Setup, func and capture, ss/tt/ff | met | runs/13: **-0.139** (the fir root gate's enable), +3.614, +4.140 ns (*estimate*); runs/10: +0.210, +3.636, +4.160 | signoff slack |
| Hold, func and capture, ss/tt/ff | met | runs/13: +0.368, +0.099, +0.012 ns; runs/10: +0.428, +0.173, +0.082 | signoff slack |
| Setup and hold, shift | met | runs/13: setup +0.005, +5.451, +7.768 ns, hold +0.368, +0.099, +0.012 ns (ss, tt, ff); runs/10: setup +0.352, +5.686, +7.916, hold +0.428, +0.173, +0.082 | signoff slack |
| Insertion, ss, func and capture | 3.8 ns | runs/13: **clk_core 4.371, clk_fir 3.884, clk_cfg 4.044 ns**; runs/10: 4.525, 3.905, 4.074 | scripts/clock_report.tcl, extracted |
| Insertion, ss, shift | 3.8 ns | runs/13: **clk_core 5.425, clk_fir 3.905 ns**; runs/10: 5.711, 3.928 | scripts/clock_report.tcl, extracted |
| Insertion, ff, every mode | 3.8 ns | runs/13: at most 2.078 ns (shift), 1.637 ns in func; runs/10: at most 1.690 ns in func | scripts/clock_report.tcl, extracted |
| Skew per domain | 0.6 ns | runs/13, ss: **core 0.617**, fir 0.480, cfg 0.114; ff: core 0.265, fir 0.241, cfg 0.054; runs/10, ss: core 0.791, fir 0.458, cfg 0.211 | scripts/clock_report.tcl, extracted |
| cfg_clk against the AXI port registers | 0.25 ns | runs/13: -0.046 ns (ss), +0.021 ns (ff), after the route ECO's clkbuf_2 ahead of the pin; runs/10: **-0.258 ns (ss)** | scripts/clock_report.tcl |
| Port skew, port registers against their port's mean | 0.5 ns clk_fir, 0.71 ns clk_cfg | runs/13: pass, at most 0.447 ns; runs/10: pass; runs/09: **2.23 and 2.19 ns** | signoff clocks |
| Clock-pin slew at tt | 150 ps | **runs/13: 90 of 21,304 pins over, worst 179 ps** (leaves split in the repair stage and in the route ECO); runs/10: 404 pins over, worst 324 ps | signoff clocks |
| Slew and capacitance | Liberty, 1.5 ns | runs/13 and runs/10: pass, no pin over | signoff electrical |
| A buffer at each switching port | every port | pass (clkbuf_8 on clk_core and clk_fir) | signoff electrical |
| Global routing overflow | 0 | 0 (runs/08, runs/09, runs/10) | flow groute stage |
| Routing rules, antennas | clean | runs/13: antennas clean; **routing: 1 met3 spacing** at a step of the clock trunk clock_repeater_10_net; runs/10: clean | signoff routing, antenna |
| DRC, LVS | clean | runs/13: **DRC m3.2, 2 at the same step**, LVS clean; runs/10: clean | signoff drc, lvs |
| Power, workload, tt | report | runs/13: 19.47 mW, 18.22 of it the nine SRAMs (*estimate*) | signoff power |
| Static IR drop, fed at the met5 pins | 3% per rail | VDD 0.010%, VSS 0.010% (*estimate*) | signoff ir |
| Idle ratio, standard cells | 15% | **runs/13: 18.95% (0.2375 against 1.2532 mW), the same after a block end**; runs/10: 18.12%; runs/09 without the port-register balancing: 16.2% (0.196 against 1.209 mW), which failed port skew | make idle-ratio |

## Exit criteria

| Criterion | State |
|---|---|
| Sign-off passes in all three modes on a clean rebuild | not met: SIGNOFF FAIL (runs/08 to runs/10, runs/13) |
| The OCC simulation passes for both domains | met: 103 checks passed (tests/occ) |
| Idle ratio 15% or less with the workload's activity | not met: 18.95% (runs/13), 18.1% (runs/10) |
| GDS, constraints for three modes, OCC test and idle figure handed over; SRAM-based estimates marked | met: `make views`, doc/integration.rst, this table |

## Open

Each target miss is in signoff/pending with its figure; runs/08 to
runs/13 have the analysis.

- Setup at the fir root gate's enable: -0.139 ns at ss in func and
  capture (runs/13). Its three clkrst glue cells stood beside the clk_core
  pin, across the die from the gate; commit 49f324a puts them beside the
  gate (+0.273 ns at global routing against +0.054), not yet through
  sign-off.
- Routing and DRC: one met3 step of the clock trunk clock_repeater_10_net
  leaves the former double-width rule's 0.3 um end extensions 0.26 um
  apart (m3.2, runs/13). The route stage takes the rule off the routed
  trunks (commit 3a245ae, against a crash of the antenna repair's global
  routing), and with it their width: the final layout and every
  extraction after it hold the trunks at 0.3 um, in run15 as in run20.
  Not fixed.
- Clock insertion and skew: at ss in func the core tree takes 4.371 ns and
  fir 3.884 ns, shift core 5.425 ns, core skew 0.617 ns (runs/13). 18,759
  registers behind one root need 11 cells of 0.27 to 0.61 ns at ss, and
  ``scan_clk`` on the south edge travels 3.1 mm to the core OCC; the
  arrangements of runs/07 and runs/08 missed too.
- Clock-pin slew: 90 register clock pins over 150 ps at tt, worst 179 ps
  (runs/13, against 404 and 324 ps in runs/10), after the leaf splits of
  the repair stage and the route ECO.
- Idle ratio 18.95% (runs/13; 18.1% in runs/10): all of the idle power is
  the always-on structure. The third attempt (no balancing on the
  always-on port registers) reached 16.2% but failed port skew.
- The route ECO's leaf splits do not settle: in run22 the rounds split
  38, 46 and 50 leaves, and hold on the stage's own extraction went from
  0.00 ns after the first round to -0.18 ns after the second (runs/13).
- Thin margins in runs/13: shift setup +0.005 ns at ss, hold +0.012 ns at
  ff, where the route ECO repairs hold to 0.08 ns on its own extraction.
- Antennas into SRAM inputs: in run19 and run20 two nets into data inputs
  of the subband-history SRAM stayed over the met4 side-area ratio after
  six rounds of diodes (runs/12); the ECO round's routing cleared them in
  run20, and sign-off's antenna check passed. A repeater beside such an
  input, the fix at the cause, is not written.
- The cell count is about twice the requirements' estimate; the locked
  planned size (76,000 cells) is itself twice the requirements' 38,000.
- The top bench does not kill mutants 12, 15 and 104 (signoff's notes);
  the unit benches catch them through behaviour that the specification
  states (`make units`, in CI).

RTL is frozen at commit 84ff7bf (doc/plan.rst, RTL freeze).

## Release 1.0

Release 1.0 is commit 39e9855: the RTL, constraints, flow and sign-off
configuration from which `make signoff` built runs/08 in a fresh clone,
with `make views` (GDS with the SRAM layouts merged, LEF abstract, Liberty
at ss, tt and ff in func mode, netlists with and without supply pins, SPEF
per corner, stand-alone SDC for func, shift and capture, every view read
back: all PASS). The commits after it first held this README, the run
record, the pending list and the integration notes for that run, and a fix
to the idle ratio target that runs both idle measurements; from commit
94af8e4 on they change the flow (the shift repair stage, per-corner
extraction in the route stage's ECO, clock nets on met3 and met4, the SRAM
load rule; runs/09), so main is no longer the release's flow.
`signoff run signoff/anc.toml --release` on the release run's database
ended `SIGNOFF FAIL anc (not signed off): 25 passed; failed: slack,
clocks, electrical, record`. Under the release bars an open item fails, and
the record check compared the run with the runs/signoff.csv of commit
39e9855, written by the previous full run (runs/06). runs/signoff.csv now
holds the figures of runs/09 (written by its `--record`). The design is not signed off: the misses above
stand, each with its best figure.

# ANC block

The active road-noise canceller of the automotive SoC: four accelerometer
references and four cabin microphones at 4 kHz in, two door speakers out,
a zero-latency 1,024-tap FIR on clk_fir (73.728 MHz) adapted in the
background by a delayless subband filtered-error NLMS on clk_core (84 MHz),
with AXI4-Lite registers on clk_cfg (42 MHz), two OCCs and nine kit SRAMs,
in sky130hd. The specification is doc/plan.rst, the port and register
behaviour doc/interface.rst, the integration notes doc/integration.rst and
the review table doc/design_review.rst. Run records are in runs/.

![Routed layout](runs/14-layout.png)

The routed layout of run23 (final GDS, commit 931cda2, runs/14),
2,866 x 2,211 um: the four tap RAMs and the history RAM on the west in the
fir domain, the subband-history and secondary-path RAMs on the north and
the two weight RAMs on the south-east in the core domain, signal routing
on met1 to met4 under the met5 supply straps. Release 1.0's picture
(runs/08) is doc/layout.png.

**Status: not signed off.** run23, `make signoff` from a fresh clone of
commit 931cda2 (runs/14), ended `SIGNOFF OPEN anc (not signed off): 27
passed; open: clocks`, with no check failed. Setup and hold are met in
func, shift and capture at every corner (worst setup +0.207 ns at ss,
worst hold +0.076 ns at ff), and routing, DRC, antennas, LVS, slew,
capacitance, gate-level simulation and equivalence pass. The open item is
the register clock-pin slew at tt (78 of 21,304 pins over 150 ps, worst
193 ps). Among the project's own checks, clock insertion (core 4.409 ns
at ss in func, 5.432 ns in shift, against 3.8 ns) and the idle ratio
(18.66% against 15%) miss. All three stand in signoff/pending with their
attempts, four each since release 1.1. Core skew is 0.598 ns at ss, inside the 0.6 ns limit.
The figures below come from run23 unless a row names another run.

Release 1.1 work (commits 71d64f4 to 7dae684, runs/15) rebuilt the clock
trees from a root gate inside each OCC and put the port valid samples
behind their own gates. Its one run, run30 from a fresh clone of commit
7dae684, did not reach sign-off: it failed in the route stage, where the
first ECO round's antenna repair left route guides that detailed routing
refused (DRT-0352). On its routed database before the ECO, clk_fir (3.704
ns) and clk_cfg (3.763 ns) meet the 3.8 ns insertion limit in every mode,
clk_core takes 4.033 ns in func and 5.012 ns in shift, and the idle ratio
is 14.16% against 15%. Sign-off's clocks check on that database found 10
register clock pins over 150 ps at tt (before the ECO's leaf splits) and a
port skew miss in shift at `scan_out[7]`, whose last flop was a wake
synchronizer on the always-on clock. Commit 61d91df keeps chain ends off
the always-on domains, and no run has used it yet. Release 1.1 is not
released and not signed off. See "Release 1.1" and "Open" below.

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
repair shift groute route final gds views`. `cts` builds the clock trees from each OCC's root OR,
balances them, and takes out late and puts in early delay cells in rounds
(doc/plan.rst, Clock insertion). `shift` repairs hold and setup
under sign-off's shift constraints, whose paths from the fir tree into the
clk_cfg tree the flow's own constraints cannot time; `groute` stops if
global routing leaves overflow; `route` runs detailed routing (saved as
`drouted`), antenna repair and the timing ECO, timed with each corner's own
extraction, in one session; further ECO rounds, up to three in all, run
while slew or capacitance misses remain on the extracted wires, and clock
leaves are split in the first round only. The clock trunks keep their
double-width rule except around incremental global routing. Each ECO round
takes out balancing cells above the latest registers of clk_core and
clk_fir and puts clkbuf_2 cells ahead of the earliest leaves while a
domain spreads over 0.5 ns at ss (the second part from commit a6aeff0,
not yet through a run). Stages run on 6 threads and detailed routing on
8 (NUM_CORES, ROUTE_CORES); results repeat only at the same counts.
`make signoff` builds to GDS and the hand-off views, then runs `signoff run
signoff/anc.toml` in full and, beside it, the project's own scripts (`make
own-checks`: the tests above, scan shift through every chain on the final
netlist, chain balance, floorplan targets, insertion and skew per mode and
corner from the extracted views, idle ratio in the idle run and after a block end), whatever each finds.
FLOW_BUILD names another build folder; SIGNOFF_RECORD=--record renews
runs/signoff.csv.

## Targets against results

Figures are from `make signoff` in a fresh clone of commit 931cda2
(runs/14, run23) unless the row names runs/08 (a fresh clone of commit
39e9855), runs/09 (a fresh clone of commit 94af8e4), runs/10 (run15,
commit 3a245ae) or runs/13 (run20, commit bae8e88, its route stage's
database after the first ECO round taken through sign-off). Figures that rest on the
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
| Cells | about 38,000 (planned 76,000) | 81,539 synthesized, 92,999 placed at the end; runs/10: 93,660 (2,258 clock, 1,671 hold, 4,692 diodes) | signoff size; final database |
| Scan chains | 8, within 10% | 8 of 2,661 flops, 2 lockups | scripts/check_chains.py |
| Scan shift through every chain | pass | 8 passed on the final netlist | tests/scan/run_shift.py |
| Setup, func and capture, ss/tt/ff | met | +0.207, +3.622, +4.141 ns (*estimate*); runs/13: -0.139 (the fir root gate's enable, fixed in 49f324a) | signoff slack |
| Hold, func and capture, ss/tt/ff | met | +0.484, +0.176, +0.076 ns; runs/13: +0.368, +0.099, +0.012 | signoff slack |
| Setup and hold, shift | met | setup +0.388, +5.824, +8.108 ns, hold +0.484, +0.176, +0.076 ns (ss, tt, ff); runs/13: setup +0.005 at ss | signoff slack |
| Insertion, ss, func and capture | 3.8 ns | **clk_core 4.409, clk_fir 3.918, clk_cfg 4.080 ns**; runs/15 (run30, commit 7dae684, routed before the ECO): **clk_core 4.033**, clk_fir 3.704, clk_cfg 3.763; runs/13: 4.371, 3.884, 4.044 | scripts/clock_report.tcl, extracted |
| Insertion, ss, shift | 3.8 ns | **clk_core 5.432, clk_fir 3.945 ns**; runs/15 (as above): **clk_core 5.012**, clk_fir 3.628; runs/13: 5.425, 3.905 | scripts/clock_report.tcl, extracted |
| Insertion, ff, every mode | 3.8 ns | at most 2.079 ns (shift), 1.658 ns in func | scripts/clock_report.tcl, extracted |
| Skew per domain | 0.6 ns | ss: core 0.598, fir 0.486, cfg 0.099; ff: core 0.264, fir 0.246, cfg 0.060; runs/13, ss: **core 0.617**; runs/10, ss: **core 0.791** | scripts/clock_report.tcl, extracted |
| cfg_clk against the AXI port registers | 0.25 ns | -0.081 ns (ss), +0.006 ns (ff), after the route ECO's clkbuf_2 ahead of the pin; runs/10: **-0.258 ns (ss)** | scripts/clock_report.tcl |
| Port skew, port registers against their port's mean | 0.5 ns clk_fir, 0.71 ns clk_cfg, 1.2 ns scan_clk | pass, clk_fir 0.215 ns, clk_cfg 0.492 ns (ss); runs/15 (routed before the ECO): clk_fir 0.270, clk_cfg 0.087, **scan_clk 2.023 ns in shift** (a wake synchronizer ending chain 7, fixed in 61d91df, not yet run); runs/09: **2.23 and 2.19 ns** | signoff clocks |
| Clock-pin slew at tt | 150 ps | **78 of 21,304 pins over, worst 193 ps** (leaves split in the repair stage and in the route ECO's first round); runs/15 (routed before the ECO's splits): **10 of 21,306 over, worst 193.69 ps**; runs/13: 90, worst 179 ps; runs/10: 404, worst 324 ps | signoff clocks |
| Slew and capacitance | Liberty, 1.5 ns | pass, no pin over (worst slew 1.328 ns at ss, an SRAM address input) | signoff electrical |
| A buffer at each switching port | every port | pass (clkbuf_8 on clk_core and clk_fir; release 1.1 has clkbuf_2 there, not yet through sign-off) | signoff electrical |
| Global routing overflow | 0 | 0 (runs/08, runs/09, runs/10) | flow groute stage |
| Routing rules, antennas | clean | clean; runs/13: **1 met3 spacing** at a step of a trunk drawn at 0.3 um | signoff routing, antenna |
| DRC, LVS | clean | clean; runs/13: **DRC m3.2, 2 at the same step** | signoff drc, lvs |
| Power, workload, tt | report | 19.47 mW, 18.22 of it the nine SRAMs (*estimate*) | signoff power |
| Static IR drop, fed at the met5 pins | 3% per rail | 0.010%, 0.177 mV (*estimate*) | signoff ir |
| Idle ratio, standard cells | 15% | runs/15 (run30, routed before the ECO): 14.16% (0.1695 against 1.1964 mW), the same after a block end; **18.66% (0.2333 against 1.2501 mW), the same after a block end**; runs/13: 18.95%; runs/09 without the port-register balancing: 16.2% (0.196 against 1.209 mW), which failed port skew | make idle-ratio |

## Exit criteria

| Criterion | State |
|---|---|
| Sign-off passes in all three modes on a clean rebuild | not met: SIGNOFF OPEN on clock-pin slew, no check failed (runs/14); release 1.1's run30 failed in the route stage before sign-off (runs/15); SIGNOFF FAIL before (runs/08 to runs/10, runs/13) |
| The OCC simulation passes for both domains | met: 103 checks passed (tests/occ) |
| Idle ratio 15% or less with the workload's activity | met on release 1.1's routed database before the ECO, 14.16% (runs/15), not yet on a sign-off run's final database; 18.66% in run23 (runs/14) |
| GDS, constraints for three modes, OCC test and idle figure handed over; SRAM-based estimates marked | met: `make views`, doc/integration.rst, this table |

## Open

Each open item is in signoff/pending with its figure and four
attempts. runs/08 to runs/15 have the analysis.

- Release 1.1 has no sign-off run. run30 (runs/15) failed in the route
  stage's first ECO round (DRT-0352, route guides congested after the
  antenna repair's 79 diodes), so setup, hold,
  routing, DRC, LVS and the final clock-pin slew of release 1.1 are
  unknown. On its routed database before the ECO, sign-off's clocks check
  failed the port skew in shift (fixed in 61d91df, not yet run) and found
  10 clock pins over 150 ps at tt. The next steps are a way past
  DRT-0352 in the route stage and then `make signoff` from a fresh clone,
  which takes about 5 hours (detailed routing alone took 2 h 56 min in
  run30).
- Clock insertion: release 1.1 takes clk_core to 4.033 ns at ss in func
  and 5.012 ns in shift (run30, routed before the ECO), against 4.409 and
  5.432 ns in run23. clk_fir and clk_cfg meet 3.8 ns. The bound table in
  doc/plan.rst (Clock insertion) shows why: the pin's port buffer, root
  gate and OR and a trunk, gate and leaf for 18,759 registers come to
  about 3.8 ns before routing from any root point, and ``scan_clk`` adds
  1.29 ns from the south edge. The OCC arrangements that shorten it would
  break the idle ratio.
- Clock-pin slew: 78 register clock pins over 150 ps at tt, worst 193 ps
  (runs/14; 404 and 324 ps in runs/10). These are leaves that the route
  ECO's split at 0.2 ns at ss leaves between 150 and 193 ps at tt. This
  is sign-off's one open item.
- Idle ratio: 14.16% on run30's routed database (runs/15), within 15%
  but over the 13% that would leave margin, and not yet from a final
  database. The ten reset synchronizer flip-flops (about 34 uW) still run
  in idle.
- Core skew: 0.523 ns at ss on run30's routed database before the ECO,
  with the early-leaf balancing at the clock stage and in the ECO (commit
  a6aeff0 and 22f00a2). No sign-off run has judged it.
- Antennas into SRAM inputs: in run19 and run20 two nets into data inputs
  of the subband-history SRAM stayed over the met4 side-area ratio after
  six rounds of diodes (runs/12). The route stage's later antenna rounds
  cleared them in run20, run22 and run23, and sign-off's antenna check
  passed. A repeater beside such an input, the fix at the cause, is not
  written.
- A route stage started again on a saved routed database, in a new
  session, stalls in detailed routing (runs/14: 1,783 violations left with
  the trunk rule off, 3,011 with it toggled), so a failed route stage
  can't be resumed and has to run from global routing.
- The cell count is about twice the requirements' estimate. The locked
  planned size (76,000 cells) is itself twice the requirements' 38,000.
- The top bench does not kill mutants 12, 15 and 104 (signoff's notes).
  The unit benches catch them through behaviour that the specification
  states (`make units`, in CI).

RTL is frozen at commit 84ff7bf (doc/plan.rst, RTL freeze). Release 1.1
changed it twice with reasons from runs/14: commits 71d64f4 (valid
samples behind their own gates) and d9a7ae6 (root gates inside the OCCs).

## Release 1.1

Release 1.1 is commit 7dae684, with the documents of the commits after it
and the scan stitching fix of commit 61d91df, which no run has used: the root gate of each domain inside its OCC, ahead of a root OR, the
port valid samples behind gates opened by their valid or their own value,
clkbuf_2 clock port buffers, clkbuf_16 leaves below close unit gates, and
balancing that lands where it is aimed (runs/15, doc/plan.rst, Clock
insertion). Its verdict is open: run30, `make signoff` from a fresh clone
of 7dae684, failed in the route stage (DRT-0352 in the first ECO round's
antenna routing), and `make views` did not run on it, so no view of release 1.1 exists and doc/integration.rst
still describes release 1.0's views. The figures it has are the clock
stage's and those of the routed database before the ECO (runs/15).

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

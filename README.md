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

**Status: not signed off.** The latest full run through sign-off is
still runs/10's run15 (commit 3a245ae): setup and hold met in func, shift
and capture at every corner, slew and capacitance met, port skew met,
routing, DRC and LVS clean; its verdict `SIGNOFF FAIL anc (not signed off):
26 passed; failed: electrical; open: clocks`, where electrical failed only
on two pending rows that nothing fails any more (removed since) and clocks
on the register clock-pin slew at tt (404 pins over 150 ps). Clock
insertion, core skew, the cfg_clk offset and the idle ratio miss their
targets and stand in signoff/pending. Neither full run of
runs/11 (run16, run17) nor those of runs/12 (run18 from commit 32dfdb8,
run19 from efacf73) reached sign-off: run18 stopped on a placement check
in its first antenna round, fixed by legalizing changed cells with every
other cell locked; run19 routed, repaired antennas and made its first ECO
round (cfg_clk realigned, 39 leaves split, 10 balancing cells out, 472
cells changed, 1,080 nets routed again to 0 violations) and then stopped
on 2 nets still over the antenna rules, which the route stage now lists
for sign-off instead of stopping. run20 (commit bae8e88, run19's route
stage again) was in its first ECO round when this README was written;
its antenna rounds leave two data inputs of the subband-history SRAM over
the met4 antenna ratio, which diodes cannot mend (runs/12).
See "Open" below.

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
while slew, capacitance or clock-leaf misses remain on the extracted
wires. Stages run on 6 threads and detailed routing on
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
runs/10 (run15, commit 3a245ae) or runs/11 (readings of this session's
trials and of run17, commit aa45462, which did not reach sign-off). Figures that rest on the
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
| Cells | about 38,000 (planned 76,000) | 81,539 synthesized; 93,660 placed at the end (2,258 clock, 1,671 hold, 4,692 diodes) | signoff size; final database |
| Scan chains | 8, within 10% | 8 of 2,661 flops, 2 lockups | scripts/check_chains.py |
| Scan shift through every chain | pass | 8 passed on the final netlist | tests/scan/run_shift.py |
| Setup, func and capture, ss/tt/ff | met | runs/10: +0.210, +3.636, +4.160 ns (*estimate*); runs/09: +0.180, +3.645, +4.164 | signoff slack |
| Hold, func and capture, ss/tt/ff | met | runs/10: +0.428, +0.173, +0.082 ns; runs/09: +0.459, +0.173, +0.079 | signoff slack |
| Setup and hold, shift | met | runs/10: setup +0.352, +5.686, +7.916 ns, hold +0.428, +0.173, +0.082 ns (ss, tt, ff); runs/09: setup +0.223, hold +0.079 at ff | signoff slack |
| Insertion, ss, func and capture | 3.8 ns | runs/10: **clk_core 4.525, clk_fir 3.905, clk_cfg 4.074 ns**; runs/09: 4.614, 3.843, 4.068 | scripts/clock_report.tcl, extracted |
| Insertion, ss, shift | 3.8 ns | runs/10: **clk_core 5.711, clk_fir 3.928 ns**; runs/09: 5.632, 3.854 | scripts/clock_report.tcl, extracted |
| Insertion, ff, every mode | 3.8 ns | runs/10: at most 1.690 ns in func; runs/09: at most 2.139 ns | scripts/clock_report.tcl, extracted |
| Skew per domain | 0.6 ns | runs/10, ss: **core 0.791**, fir 0.458, cfg 0.211; ff: core 0.347, fir 0.227, cfg 0.065 (runs/09: core 0.771 at ss); the head's removal of balancing cells read core 0.541 on run15's routed database before routing again (runs/11), not through a full run | scripts/clock_report.tcl, extracted |
| cfg_clk against the AXI port registers | 0.25 ns | runs/10: **-0.258 ns (ss)**, -0.052 ns (ff); runs/09: -0.068 ns (ss); runs/11, run17's first ECO round: -0.227 ns on the extracted wires, then one clkbuf_2 ahead of the pin (not through sign-off) | scripts/clock_report.tcl; route.log |
| Port skew, port registers against their port's mean | 0.5 ns clk_fir, 0.71 ns clk_cfg | runs/10: pass (balancing restored); runs/09: **2.23 and 2.19 ns** | signoff clocks |
| Clock-pin slew at tt | 150 ps | **runs/10: 404 of 21,304 pins over, worst 324 ps**; runs/09: 394, 321 ps; runs/11: 71 pins on eight drivers at global routing with commit 56b7394's tree (placement estimates), none of them the always-on or cfg gate pins after commit a085229; with the leaf split of commit 1f41509, 3 leaves over 150 ps (worst 186 ps) at global routing; not through a full run | signoff clocks; scripts/clock_leaves.tcl |
| Slew and capacitance | Liberty, 1.5 ns | runs/10: pass, no pin over (runs/09: 15 slew pins, worst 2.49 ns, 7 capacitance) | signoff electrical |
| A buffer at each switching port | every port | pass (clkbuf_8 on clk_core and clk_fir) | signoff electrical |
| Global routing overflow | 0 | 0 (runs/08, runs/09, runs/10) | flow groute stage |
| Routing rules, antennas | clean | runs/10: clean; runs/09: **2,329 met3 shapes under minimum area** (extraction after the final routing, moved after the save) | signoff routing, antenna |
| DRC, LVS | clean | runs/10: clean; runs/09: **DRC m3.6, the same 2,329 shapes**, LVS clean | signoff drc, lvs |
| Power, workload, tt | report | 19.46 mW, 18 of it the nine SRAMs (*estimate*) | signoff power |
| Static IR drop, fed at the met5 pins | 3% per rail | VDD 0.010%, VSS 0.010% (*estimate*) | signoff ir |
| Idle ratio, standard cells | 15% | **runs/10: 18.12% (0.224 against 1.237 mW), 18.11% after a block end**; runs/08: 18.3%; runs/09 without the port-register balancing: 16.2% (0.196 against 1.209 mW), which failed port skew | make idle-ratio |

## Exit criteria

| Criterion | State |
|---|---|
| Sign-off passes in all three modes on a clean rebuild | not met: SIGNOFF FAIL (runs/08, runs/09, runs/10) |
| The OCC simulation passes for both domains | met: 103 checks passed (tests/occ) |
| Idle ratio 15% or less with the workload's activity | not met: 18.1% (runs/10) |
| GDS, constraints for three modes, OCC test and idle figure handed over; SRAM-based estimates marked | met: `make views`, doc/integration.rst, this table |

## Open

Each target miss is in signoff/pending with its figure; runs/08 to
runs/11 have the analysis.

- Not yet through a full run (runs/11): the leaf fix of commit f1d1bb4
  (trees without splits keep an inverter on their registers); the
  always-on loads beside each OCC on a clkbuf_4 and the cfg gate's
  registers on a clkbuf_2 (commit a085229); the cfg_clk realignment in the
  route stage's ECO (commit 56b7394); clock leaves split in the repair stage
  after the tree and again in the ECO; balancing cells removed in the ECO
  where the extracted wires show them ahead of the latest registers.
  run16 was stopped in detailed routing; run17 split 80 leaves in its first
  ECO round and its incremental global routing then ran for over an hour,
  so the split moved ahead to the repair stage.
- Antennas: in run19 and run20, two nets into data inputs of the
  subband-history SRAM (``din0[9]``, ``din0[15]``) stay over the met4
  side-area ratio after six rounds of diodes (runs/12): the protected gate
  is inside the macro. Sign-off's antenna check would fail on them; a
  repeater beside each such SRAM input is the planned fix, not written.
- Clock insertion and skew: the routed core tree takes 4.53 ns at ss in
  func, skew 0.79 ns (runs/10). 18,759 registers behind one root need 11
  cells of 0.27 to 0.61 ns at ss, and ``scan_clk`` on the south edge
  travels 3.1 mm to the core OCC; the arrangements of runs/07 and runs/08
  missed too. On run15's routed database the head's removal of balancing
  cells read the core domain at 4.275 ns, skew 0.541 ns, before routing
  again.
- Clock-pin slew: 404 pins over 150 ps at tt in runs/10. At global routing
  with commit 56b7394's tree, 71 pins over on eight drivers: leaves that
  reach 600 to 1,000 um or span up to 1,180 um, the always-on clkbuf_2
  beside each OCC's OR and the cfg gate's near loads. After commit a085229
  the last two are no longer over at global routing. With the head's leaf
  split in the repair stage, 3 leaves of 3 to 10 registers spread over 774
  to 1,144 um stay over 150 ps at global routing (worst 186 ps, estimates),
  for the route ECO to split on the extracted wires.
- cfg_clk offset against the AXI4-Lite port registers: -0.258 ns at ss
  against 0.25 ns (runs/10): the registers' tree grew 0.25 ns from the
  clock stage's estimate to the extracted wires, the pin's path 0.06 ns.
  The ECO now aligns it again (run17: -0.227 ns before one clkbuf_2).
- Idle ratio 18.1% (runs/10; 18.3% in runs/08): all of the idle power is the always-on structure. The
  third attempt (no balancing on the always-on port registers) reached
  16.2% but failed port skew.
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

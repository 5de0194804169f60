# ANC block

The active road-noise canceller of the automotive SoC: four accelerometer
references and four cabin microphones at 4 kHz in, two door speakers out,
a zero-latency 1,024-tap FIR on clk_fir (73.728 MHz) adapted in the
background by a delayless subband filtered-error NLMS on clk_core (84 MHz),
with AXI4-Lite registers on clk_cfg (42 MHz), two OCCs and nine kit SRAMs,
in sky130hd. The specification is doc/plan.rst, the port and register
behaviour doc/interface.rst, the integration notes doc/integration.rst and
the review table doc/design_review.rst. Run records are in runs/.

![Routed layout](runs/23-layout.png)

The routed layout of run48 (final GDS, commit 395b392, the mended RTL
rebuilt from an empty build folder, runs/23), 2,866 x 2,211 um: the four
tap RAMs and the history RAM on the west in the fir domain, the
subband-history and secondary-path RAMs on the north and the two weight
RAMs on the south-east in the core domain, signal routing on met1 to met4
under the met5 supply straps. Release 1.0's picture (runs/08) is
doc/layout.png.

**Status: not signed off.** The four design faults found after release
1.1 are mended, each with a test that failed before its mend (design
review, rows 36 to 39). The last finished layout is run48 (runs/23):
`make signoff` in a fresh clone of 395b392 with an empty build folder,
synthesis to sign-off in one run. It ended `SIGNOFF FAIL anc (not signed
off): 26 passed; failed: electrical; open: clocks; not applicable: lock,
frozen, rebuilt, levels, faults, record`, and `make signoff` exits 2 on
the own checks. Setup and hold are met in every mode and corner (worst
setup +0.227 ns at ss in shift, worst hold +0.036 ns at ff), and routing,
DRC, LVS, antennas, IR, power, crossings, gate-level simulation,
equivalence and mutants pass. Failed: electrical, one balancing clkbuf_2
at 182.1 fF against 181.3 fF at ss, loaded by the route ECO's later leaf
splits. Open: the register clock-pin slew at tt, 32 of 21,312 pins over
150 ps, worst 190.53 ps. Own checks failed: clock insertion and skew at
ss (clk_core 4.477 ns with 0.831 ns of skew, clk_fir 4.569 ns with
1.348 ns, 5.336 ns in shift) and the idle ratio, 15.34%. The figures below
are run48's unless a row names another run.

Against release 1.1 (run33, runs/17) run48 has about its clock-pin count
(32 against 33 pins over 150 ps, worst 190.53 against 160 ps) and worse
clock insertion and skew (clk_core 4.034 ns with 0.487 ns of skew,
clk_fir 3.718 ns in run33): the route ECO's buffer pairs of runs/22, of
which run48 is the first finished layout, traded insertion for pin slew
(runs/23). The idle ratio (release 1.1: 14.38%; run40: 15.77%) fell with
the reset copies' catch flop (3899397). The repair stage had split the
fir side's always-on clock leaf into two clkbuf_4 that both toggle in
idle; the copy's own internal power and input come to about 4 uW, about
what the 15% limit asks for, so this commit's flow leaves always-on leaves
whole (dc5ca56), and a leaf split below a balancing cell now copies that
cell too (4946a1a), since such splits caused run48's electrical failure.
No finished layout has either change; every other stage input equals
395b392's. run50 (runs/23), this flow from the clock stage on with floorplan to
detailed placement copied from run48's build, crashed in the route stage's
second ECO round (signal 11 in the detailed router's pin access, as in
run42 and run46); its first round read setup +0.142 ns and hold +0.039 ns
on the extracted wires, and no finish, views or sign-off of it exist.

## Test command

`make ci` (called by .ci/run). It runs `signoff run signoff/anc.toml --only
lock,design,bench,coverage,mutants` (coverage and mutants also run the
extra benches of signoff/anc.toml: periods faster than the core, and test
mode), the project's own checks (`make test`: OCC simulation, four-state
simulation, clock-gating test, RAM-init test, the block-pipeline cases of
tests/blocks and the exit status of `make signoff`), the unit benches
under tests/unit (`make units`), the flow from synthesis through scan
stitching and detailed placement with the constraint check per mode and
the floorplan check (`make ci-flow`), and `signoff run --early` on the
placed database (`make early`). The installed `signoff` command is the
project's sign-off and a required tool, together with Verilator, Icarus,
Yosys, OpenROAD, OpenROAD-flow-scripts and the sky130A kit.

Flow targets, each stage saving a database in build/flow/anc and rebuilt
when its sources' content changes: `make synth floorplan pdn place cts
repair shift groute route final gds views`. `cts` builds the clock trees
from each OCC's root OR, balances them, and takes out late and puts in
early delay cells in rounds (doc/plan.rst, Clock insertion). `repair`
splits clock leaves over 0.16 ns at ss on placement estimates, always-on
leaves aside; a split below a balancing cell copies that cell too. `shift` repairs hold and setup under sign-off's shift
constraints. `groute` stops if global routing leaves overflow. `route`
runs detailed routing, antenna repair and the timing ECO, timed with each
corner's own extraction, in one session: its first round rebuilds the
parents of slow clock leaves as buffer pairs, later rounds split the
leaves still over 0.2 ns at ss below a buffer, and up to three rounds run
while such leaves, slew or capacitance misses, setup or hold below zero,
or SRAM outputs within 3% of their capacitance limit remain on the
extracted wires. Each round takes out balancing cells above the latest
registers of clk_core and clk_fir and puts clkbuf_2 cells ahead of the
earliest leaves while a domain spreads over 0.5 ns at ss. Stages run on 6
threads and detailed routing on 8 by default (NUM_CORES, ROUTE_CORES; the
runs since runs/15 used 8 and 14); results repeat only at the same counts.
`make signoff` builds to GDS and the hand-off views, then runs `signoff
run signoff/anc.toml` in full and, beside it, the project's own scripts
(`make own-checks`: the tests above, scan shift through every chain on
the final netlist, chain balance, floorplan targets, insertion and skew
per mode and corner from the extracted views, idle ratio in the idle run
and after a block end), whatever each finds. FLOW_BUILD names another
build folder; SIGNOFF_RECORD=--record renews runs/signoff.csv.

## Targets against results

Figures are from `make signoff` in run48 (runs/23, a fresh clone of commit
395b392 built from an empty folder) unless the row names runs/20 (run40,
commit 99270fd, the mended RTL before the catch flop and without the
buffer pairs), runs/17 (run33, commit 58d40e5, release 1.1) or runs/15
(run30, commit 7dae684). Figures that rest on the SRAMs' typical-only
models are marked *estimate*: every timing path that starts or ends at an
SRAM, the SRAM power (2 mW each, from the configuration) and so the power
and IR-drop figures.

| Target | Limit | Result | Source |
|---|---|---|---|
| Bench, bit exact to model/anc.py | pass, under 40 s | pass, 17 items, runs 65 s (over the 40 s guideline) | signoff bench |
| Coverage, lines and branches | 90% | pass; 98.2% and 96.8% by the design's own bench alone | signoff coverage |
| Mutants caught | 85% of 30, 70% of 20 control | 93.3% and 90% with the extra benches (survivors 12, 15; 102, 113); 83.3% and 90% by the top bench alone | signoff mutants |
| Gate-level bench, synthesized and final netlists | pass | pass, 24 items | signoff gatesim |
| Equivalence final to synthesized, netlist to RTL | proved | pass (one of 63,932 compare points, u_nlms.product[26], rests on 20,000 random cycles) | signoff equiv, rtl |
| Latency, last reference to speaker 1 | 140 clk_fir cycles | 137 | signoff bench figure |
| Adaptation time | 336,000 clk_core cycles | 18,438 (workload run) | signoff bench figure |
| OCC simulation, both domains; four-state, gating, RAM-init tests; block pipeline; make signoff status | pass | 103, 9, 32, 37, 35 and 5 passed | make test (own checks) |
| Die outline (goal) | 6,340,000 um2 | 6,337,315 um2, 2,865.8 x 2,211.4 um | signoff placement |
| Starting utilization, aspect | 46%, 1.3:1 | pass | scripts/check_floorplan.py |
| Domain regions | every register in its domain | pass | scripts/check_floorplan.py |
| Cells | about 38,000 (planned 76,000) | 81,583 synthesized (79,115 without buffers and ties), 89,735 logic cells and 5,580 antenna diodes in the final database | signoff size, runs/23 |
| Scan chains | 8, within 10% | 8 of 2,661 to 2,662 flops, 17 chain checks passed | scripts/check_chains.py |
| Scan shift through every chain | pass | 8 passed on the final netlist | tests/scan/run_shift.py |
| Setup, func, ss/tt/ff | met | +0.265, +3.646, +4.196 ns (*estimate*) | signoff slack |
| Setup, capture and shift, ss/tt/ff | met | capture +0.621, +3.646, +4.196 ns; shift +0.227, +5.804, +8.038 ns | signoff slack |
| Hold, every mode, ss/tt/ff | met | +0.341, +0.099, +0.036 ns | signoff slack |
| Insertion, ss, func and capture | 3.8 ns | **clk_core 4.477, clk_fir 4.569**, clk_cfg 3.772 ns; runs/20: 4.197, 3.797, 3.795; runs/17: 4.034, 3.718, 3.900 | scripts/clock_report.tcl, extracted |
| Insertion, ss, shift | 3.8 ns | **clk_core 5.336, clk_fir 4.451** ns; runs/20: 5.133, 3.729; runs/17: 4.990, 3.638 | scripts/clock_report.tcl, extracted |
| Insertion, ff, every mode | 3.8 ns | at most 1.985 ns (shift), 1.698 ns in func | scripts/clock_report.tcl, extracted |
| Skew per domain | 0.6 ns | ss: **core 0.831** (shift 0.884), **fir 1.348** (shift 1.331), cfg 0.234; ff: core 0.271 (shift 0.397), fir 0.552, cfg 0.140; runs/20: core 0.645; runs/17: core 0.487 | scripts/clock_report.tcl, extracted |
| cfg_clk against the AXI port registers | 0.25 ns | -0.030 ns (ss), -0.011 ns (ff) | scripts/clock_report.tcl |
| Port skew, port registers against their port's mean | 0.5 ns clk_fir, 0.71 ns clk_cfg, 1.2 ns scan_clk | pass, clk_fir 0.429, clk_cfg 0.064, scan_clk 1.109 ns (ss) | signoff clocks |
| Clock-pin slew at tt | 150 ps | **32 of 21,312 pins over, worst 190.53 ps** at u_fir/hist_slot[1]; runs/20: 131, worst 229.78 ps; runs/17: 33, worst 160 ps | signoff clocks |
| Slew and capacitance | Liberty, 1.5 ns | **fail: clock_repeater_3506 (clkbuf_2) 182.1 fF against 181.3 fF at ss**; slew pass (worst u_fir/u_hist/u_ram/addr1[5] 1.423 ns at ss); largest SRAM read-data load u_nlms/u_wim/u_ram/dout0[9] 15.72 fF at tt against 27.56 fF | signoff electrical |
| A buffer at each switching port | every port | pass (clkbuf_2 on clk_core and clk_fir) | signoff electrical |
| Global routing overflow | 0 | 0 | flow groute stage |
| Routing rules, antennas | clean | clean | signoff routing, antenna |
| DRC, LVS | clean | clean (236 KLayout rules; 447,569 instances, 90,472 nets, 196 ports) | signoff drc, lvs |
| Power, workload, tt | report | 19.47 mW (*estimate*, the nine SRAMs at 2 mW each) | signoff power |
| Static IR drop, fed at the met5 pins | 3% per rail | 0.0098%, 0.177 mV (*estimate*) | signoff ir |
| Idle ratio, standard cells | 15% | **15.34%** (0.1916 against 1.2493 mW), 15.33% after a block end; runs/20: 15.77%; runs/17: 14.38% | make idle-ratio |

## Exit criteria

| Criterion | State |
|---|---|
| Sign-off passes in all three modes on a clean rebuild | not met: run48 (runs/23), the first finished clean rebuild of the mended RTL, SIGNOFF FAIL on one clkbuf_2's capacitance with the clock-pin slew open, and the own checks fail on clock insertion and skew and on the idle ratio; run50 (5be8897, both flow changes) crashed in the route stage's second ECO round; no earlier run passed (runs/08 to runs/22) |
| The OCC simulation passes for both domains | met: 103 checks passed (tests/occ, run48's own checks) |
| Idle ratio 15% or less with the workload's activity | not met: 15.34% on run48's final database, idle and after a block end; 14.38% in release 1.1 (run33), before the design faults were mended |
| GDS, constraints for three modes, OCC test and idle figure handed over; SRAM-based estimates marked | views of run48's build (the mended RTL, not signed off): `make views` in run48, doc/integration.rst, this table; release 1.1's from run33 (runs/17) |

## Open

Each item is a miss of run48 with its figure; signoff/pending holds the
clock-pin slew and clock insertion with their best figures and attempts.

- Clock insertion and skew at ss: clk_core 4.477 ns (skew 0.831 ns) in
  func and capture and 5.336 ns in shift, clk_fir 4.569 ns (skew
  1.348 ns), against 3.8 ns and 0.6 ns; best figures release 1.1's
  (4.034 and 4.990 ns, skew 0.487 ns). The buffer pairs made clk_core's
  latest register 0.17 ns later before the first round's balancing, which
  then added 764 clkbuf_2, and the later rounds' splits loaded the
  parents again (runs/23). The trunk above the unit gates takes 1.43 ns
  of the clock stage's 3.79 ns, and no change there is tried.
- Clock-pin slew: 32 register clock pins over 150 ps at tt, worst
  190.53 ps at u_fir/hist_slot[1] (release 1.1: 33, worst 160 ps; run40:
  131, worst 229.78 ps). 28 of the 32 hang below the two balancing
  clkbuf_2 cells that the later rounds' splits loaded (the electrical item
  below), whose outputs reach their leaves at 950 and 663 ps, and
  u_fir/hist_slot[1] is also clk_fir's latest register; three are below
  a buffer pair's leaf of 617 um and one below a store word's parent
  (runs/23). The slowest pins at the clock stage are leaves
  whose cluster holds a far register (one of u_xform/wr_data_q[12] at
  1,150 um); splitting such clusters by span, or giving the store words'
  one-level trees two parents, cuts the slow pins on placement estimates
  but makes the latest register 0.06 to 0.19 ns later
  (`scripts/trial_cts_leaf_variants.patch`, runs/23).
- Electrical: clock_repeater_3506, a clkbuf_2 that the first ECO round put
  above a leaf of 20 registers, carries 182.1 fF against 181.3 fF at ss
  after the second and third rounds split that leaf twice onto its net.
  From 4946a1a a split below a balancing cell hangs the copy on a copy of
  that cell (checked in a scratch session on run48's final database, not
  in a layout).
- Idle ratio 15.34% against 15%: the catch flop (3899397) took two
  always-on flip-flops out (about 6.4 uW), and dc5ca56 keeps the fir
  side's always-on leaf whole, which in run48 was split into two clkbuf_4
  (the copy 8.5 uW in idle). No layout with it has finished: run50 crashed in
  its route stage (runs/23).
- Mutants: with the extra benches 28 of 30 of the draw and 18 of 20 control
  mutants are caught; the survivors are 12 (the history RAM's port gate
  held open in a fir reset), 15 (one delay-line element without its
  reset), 102 (``fir_rst_in_core_n`` stuck at 0 in the transform's
  ``abandon`` term) and 113 (the clk_cfg gate's reset term). 15 reloads
  zero during every reset because the line's clock runs then, and 12 and
  102 only keep a clock on longer, as far as they were read on the
  sources before the reset-crossing mend; no proof has confirmed that,
  102 has not been read again on the mended sources, and 113 has not been
  read. At a release only the design's own bench counts, and it catches
  83.3% of the draw, under the 85% bar.
- The bench takes 65 s against the 40 s guideline.
- Detailed routing in a new session on a saved routed database stalls
  (runs/14, runs/16), so a failed route stage can't be resumed and the
  route stage runs from global routing in one session. The ECO's
  incremental detailed routing crashed in pin access (signal 11) in run42,
  run46 and run50 (runs/21 to runs/23); run47 and run48 routed every
  round. run50's crashing round took 76 balancing cells out and copied
  balancing cells with the leaves split below them (4946a1a); run48's
  second round took none out. The trigger is not traced.
- The cell count is about twice the requirements' estimate. The locked
  planned size (76,000 cells) is itself twice the requirements' 38,000.

RTL is frozen at commit 84ff7bf (doc/plan.rst, RTL freeze). Release 1.1
changed it twice with reasons from runs/14: commits 71d64f4 (valid
samples behind their own gates) and d9a7ae6 (root gates inside the OCCs).
The design faults after release 1.1 changed it in 4bdfbbe, e75cb8e,
1f95e92 and df7c5a2, and the catch flop of the reset copies in 3899397.

## Scripts outside the flow

Probes and trials in scripts/ that no stage or CI runs, with the commit
at which they ran: `clock_pin_slew.tcl`, `eco_trial.tcl` and
`probe_congested_guides.tcl` (58d40e5, run33's databases, runs/17);
`clock_slew.tcl`, `clock_slew_probe.tcl`, `clock_leaf_inputs.tcl` and
`trial_repair_clock_slew.patch` (a420205, run40's, runs/21);
`clock_pair_probe.tcl` (699c6f8, run40's, runs/22); `clock_pin_summary.tcl`,
`clock_latest.tcl`, `trial_cts_leaf_variants.patch`, `clock_leaves.tcl`,
`clock_pin_slew.tcl` and `always_on.tcl` (49127db to dc5ca56, run48's,
runs/23).

## Release 1.1

Release 1.1 is commit d2ddcd9: the root gate of each domain inside its
OCC, ahead of a root OR, the port valid samples behind gates opened by
their valid or their own value, clkbuf_2 clock port buffers, clkbuf_16
leaves below close unit gates, balancing that lands where it is aimed
(runs/15, doc/plan.rst, Clock insertion), scan chains whose ends stay off
the always-on domains (61d91df) and the route ECO's antenna repair with
congestion allowed (d2ddcd9). Its verdict, run31, `make signoff` from a
fresh clone of d2ddcd9 (runs/16): `SIGNOFF FAIL anc (not signed off): 25
passed; failed: slack, electrical; open: clocks`. `make views` ran in
that build (GDS with the SRAM layouts merged, LEF abstract, Liberty at
ss, tt and ff, netlists with and without supply pins, SPEF per corner,
stand-alone SDC for func, shift and capture) and read every view back:
PASS for the layout, the netlist at slow, typical and fast, and the GDS.
doc/integration.rst gives release 1.1's clock insertion per mode and
corner from that build.

Release 1.1's views are now run33's: commit 58d40e5, which adds to
d2ddcd9 route stage changes (957b1ad, 07db11f, 58d40e5: the retry on
DRT-0352, further ECO rounds while setup, hold or an SRAM output miss,
the net-by-net SRAM reading, the miss line in ns), three probe scripts
outside the flow (scripts/clock_pin_slew.tcl, eco_trial.tcl,
probe_congested_guides.tcl) and documents. `make signoff` from a fresh clone of
58d40e5 (runs/17) ended `SIGNOFF FAIL anc (not signed off): 26 passed;
failed: electrical; open: clocks`; `make views` ran in that build and
every view read back PASS (layout, netlist at slow, typical and fast,
GDS). Release 1.1's
RTL has the four design faults of the design review's rows 36 to 39, so
its views show the layout and timing of a block that does not cancel and
can stall. The three probe scripts above ran on run33's databases at
commit 58d40e5 and stay outside the build and CI.

The views of the mended RTL come from run48 (commit 395b392, runs/23):
`make views` ran in that build, and doc/integration.rst gives their clock
insertion and port arrivals. They are not signed off and not released.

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
holds the figures of run48 (runs/23, written by its `--record`). The
design is not signed off: the misses above stand, each with its figure.

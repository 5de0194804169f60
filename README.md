# ANC block

The active road-noise canceller of the automotive SoC: four accelerometer
references and four cabin microphones at 4 kHz in, two door speakers out,
a zero-latency 1,024-tap FIR on clk_fir (73.728 MHz) adapted in the
background by a delayless subband filtered-error NLMS on clk_core (84 MHz),
with AXI4-Lite registers on clk_cfg (42 MHz), two OCCs and nine kit SRAMs,
in sky130hd. The specification is doc/plan.rst, the port and register
behaviour doc/interface.rst, the integration notes doc/integration.rst and
the review table doc/design_review.rst. Run records are in runs/.

![Routed layout](runs/20-layout.png)

The routed layout of run40 (final GDS, commit 99270fd, the mended RTL,
runs/20), 2,866 x 2,211 um: the four tap RAMs and the history RAM on the
west in the fir domain, the subband-history and secondary-path RAMs on the
north and the two weight RAMs on the south-east in the core domain, signal
routing on met1 to met4 under the met5 supply straps. Release 1.0's
picture (runs/08) is doc/layout.png.

**Status: not signed off.** The four design faults found after release
1.1 are mended, each with a test that failed before its mend (design
review, rows 36 to 39): the transform rebuilds the filter that the
subband weights represent (e75cb8e), the block pipeline no longer stalls
after a fir reset or an overload (1f95e92, df7c5a2), the copies of one
domain's reset in the other assert on the receiving clock (4bdfbbe), and
`make signoff` fails when the sign-off fails (2798f77). run40 (runs/20),
`make signoff` in a clone of 99270fd with floorplan to global routing
copied from run38's build (same stage inputs; runs/20 says how it was
checked) and everything from detailed routing on built in the run, is the
first finished layout of the mended RTL: `SIGNOFF OPEN anc (not signed off): 27 passed; open: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record`, and `make signoff` exits 2 on the own checks below. Setup and hold are
met in every mode and corner (worst setup +0.190 ns at ss in func, worst
hold +0.034 ns at ff), electrical passes (no SRAM output over its
capacitance limit, which failed run33), and routing, DRC, LVS,
antennas, IR, power, crossings, gate-level simulation, equivalence and
mutants pass. Open in sign-off: the register clock-pin slew at tt, now
131 of 21,314 pins over 150 ps, worst 229.78 ps (run33: 33, worst
160 ps), 127 of them on the transform store's words. Two of the
project's own checks fail: clock insertion at ss (clk_core 4.197 ns in
func and capture with 0.645 ns of skew, over both the 3.8 ns and the
0.6 ns limits, and 5.133 ns in shift; clk_fir 3.797 ns and clk_cfg
3.795 ns meet it) and the idle ratio, 15.77% against 15% (run33:
14.38%), about half of its rise from the four always-on synchronizer
flip-flops that the reset-crossing mend added. The figures below are
run40's unless a row names another run.

The clock-pin slew's cause is found (runs/21): the clkinv_16 parents
beside the transform store's word gates drive 5 to 12 leaf inverters,
with the route ECO's leaf split adding copies to them, and the leaves'
inputs reach up to 0.84 ns at tt. A mend of the slow leaves together with
their parents by copies (`scripts/clock_slew.tcl`) added too much clock
wire for met3 and met4 in the five runs that tried it (run41 to run45).
From commit eabf3b4 the route ECO's first round instead rebuilds each
such parent and its loads in place as buffers of the same sizes (runs/22):
a clkbuf_16 takes 7.4 fF at its input against 37.7 fF, no cell or wire is
added, and no register changes polarity; later rounds split the leaves
still slow below a buffer. On run40's final database with sign-off's tt
extraction this took the pins over 150 ps from 131 to 52 before any split
(`scripts/clock_pair_probe.tcl`). run46 (eabf3b4) crashed in the first ECO
round's detailed routing, as run42 had; run47 (699c6f8, rebuilt cells
under new names, their extraction read again) routed that round. At this
commit run47 is in its route stage, and no layout of the buffer pairs is
signed off: the figures in this README stay run40's, the latest finished
layout, whose route stage script differs from this commit's. run47's
readings so far are in runs/22.

## Targets against results

Figures are from `make signoff` in run40 (runs/20, a clone of commit
99270fd, the mended RTL, with floorplan to global routing copied from
run38's build) unless the row names runs/17 (run33, a fresh clone of
commit 58d40e5, release 1.1), runs/16 (run31, a
fresh clone of commit d2ddcd9), runs/14 (run23, a fresh
clone of commit 931cda2, the last sign-off with no failed check), runs/08
(a fresh clone of commit 39e9855, release 1.0) or runs/15 (run30, commit
7dae684, its routed database before the route ECO). Figures that rest on
the SRAMs' typical-only models are marked *estimate*: every timing path
that starts or ends at an SRAM, the SRAM power (2 mW each, from the
configuration) and so the power and IR-drop figures.

| Target | Limit | Result | Source |
|---|---|---|---|
| Bench, bit exact to model/anc.py | pass, under 40 s | pass, 17 items, runs 59 s (over the 40 s guideline) | signoff bench |
| Coverage, lines and branches | 90% | 98.75% and 97.53% | signoff coverage |
| Mutants caught | 85% of 30, 70% of 20 control | 93.3% and 90% with the extra benches (survivors 12, 15; 102, 113); 83.3% and 90% by the top bench alone | signoff mutants |
| Gate-level bench, synthesized and final netlists | pass | pass, 24 items | signoff gatesim |
| Equivalence final to synthesized, netlist to RTL | proved | pass | signoff equiv, rtl |
| Latency, last reference to speaker 1 | 140 clk_fir cycles | 137 | signoff bench figure |
| Adaptation time | 336,000 clk_core cycles | 18,438 (workload run) | signoff bench figure |
| OCC simulation, both domains; four-state, gating, RAM-init tests; block pipeline; make signoff status | pass | 103, 9, 32, 37, 35 and 5 passed (run40's own checks) | make test (own checks) |
| Die outline (goal) | 6,340,000 um2 | 6,337,315 um2, 2,865.8 x 2,211.4 um | signoff placement |
| Starting utilization, aspect | 46%, 1.3:1 | pass, core 2,845.6 x 2,189.6 um | scripts/check_floorplan.py |
| Domain regions | every register in its domain | 2,246 fir and 19,083 core registers and macros, none outside | scripts/check_floorplan.py |
| Cells | about 38,000 (planned 76,000) | 81,585 synthesized (79,117 without buffers and ties), 95,171 placed at the end | signoff size, placement |
| Scan chains | 8, within 10% | 8 of 2,661 to 2,662 flops, 17 chain checks passed | scripts/check_chains.py |
| Scan shift through every chain | pass | 8 passed on the final netlist | tests/scan/run_shift.py |
| Setup, func, ss/tt/ff | met | +0.190, +3.653, +4.208 ns (*estimate*); runs/17: +0.350; runs/16: **-0.075** | signoff slack |
| Setup, capture and shift, ss/tt/ff | met | capture +0.237, +3.653, +4.208 ns; shift +0.217, +5.640, +7.864 ns | signoff slack |
| Hold, every mode, ss/tt/ff | met | +0.367, +0.115, +0.034 ns; runs/17: +0.452, +0.175, +0.080 | signoff slack |
| Insertion, ss, func and capture | 3.8 ns | **clk_core 4.197**, clk_fir 3.797, clk_cfg 3.795 ns; runs/17: 4.034, 3.718, 3.900; runs/14: 4.409, 3.918, 4.080 | scripts/clock_report.tcl, extracted |
| Insertion, ss, shift | 3.8 ns | **clk_core 5.133**, clk_fir 3.729 ns; runs/17: 4.990, 3.638; runs/14: 5.432, 3.945 | scripts/clock_report.tcl, extracted |
| Insertion, ff, every mode | 3.8 ns | at most 2.114 ns (shift), 1.726 ns in func | scripts/clock_report.tcl, extracted |
| Skew per domain | 0.6 ns | ss: **core 0.645** (shift 0.645), fir 0.543 (shift 0.554), cfg 0.223; ff: core 0.396 (shift 0.450), fir 0.313, cfg 0.087; runs/17: core 0.487 at ss | scripts/clock_report.tcl, extracted |
| cfg_clk against the AXI port registers | 0.25 ns | -0.044 ns (ss), -0.014 ns (ff) | scripts/clock_report.tcl |
| Port skew, port registers against their port's mean | 0.5 ns clk_fir, 0.71 ns clk_cfg, 1.2 ns scan_clk | pass, clk_fir 0.298, clk_cfg 0.049, scan_clk 0.934 ns (ss); runs/15: **scan_clk 2.023 ns** (fixed in 61d91df) | signoff clocks |
| Clock-pin slew at tt | 150 ps | **131 of 21,314 pins over, worst 229.78 ps**; runs/17: 33, worst 160 ps; runs/14: 78, worst 193 ps | signoff clocks |
| Slew and capacitance | Liberty, 1.5 ns | pass; largest SRAM read-data load u_fir/u_hist/u_ram/dout1[1] 19.06 fF at tt against 27.56 fF; runs/17: **u_fir/u_tap0/u_ram/dout0[0] 30.67 fF at ss** | signoff electrical |
| A buffer at each switching port | every port | pass (clkbuf_2 on clk_core and clk_fir) | signoff electrical |
| Global routing overflow | 0 | 0 | flow groute stage |
| Routing rules, antennas | clean | clean | signoff routing, antenna |
| DRC, LVS | clean | clean | signoff drc, lvs |
| Power, workload, tt | report | 19.46 mW, 18.22 of it the nine SRAMs (*estimate*) | signoff power |
| Static IR drop, fed at the met5 pins | 3% per rail | 0.010%, 0.177 mV (*estimate*) | signoff ir |
| Idle ratio, standard cells | 15% | **15.77%** (0.1967 against 1.2472 mW), the same after a block end; runs/17: 14.38%; runs/14: **18.66%** | make idle-ratio |

## Exit criteria

| Criterion | State |
|---|---|
| Sign-off passes in all three modes on a clean rebuild | not met: run40 (runs/20, the mended RTL, floorplan to global routing copied from run38's build) SIGNOFF OPEN on the clock-pin slew with 27 checks passed, and the own checks fail on clock insertion and skew and on the idle ratio; run41 to run45 (runs/21, the clock-leaf mend) ended before sign-off; run46 (runs/22, the buffer pairs) crashed in the route ECO, and run47 had not finished at this commit; run35 (runs/18, the design faults mended) and run39 (runs/19, with the routing hot spots padded) ended with their sessions, in detailed routing and in the route stage's later rounds; run33 (release 1.1, runs/17) SIGNOFF FAIL on one SRAM pin's capacitance, with the clock-pin slew open; run31 (runs/16) SIGNOFF FAIL on setup (-0.075 ns, func, ss) and the same SRAM pin; run23 (runs/14) SIGNOFF OPEN on clock-pin slew with no check failed; SIGNOFF FAIL before (runs/08 to runs/10, runs/13) |
| The OCC simulation passes for both domains | met: 103 checks passed (tests/occ, run40's own checks) |
| Idle ratio 15% or less with the workload's activity | not met: 15.77% on run40's final database, idle and after a block end (runs/20); 14.38% in run33 (runs/17), before the design faults were mended |
| GDS, constraints for three modes, OCC test and idle figure handed over; SRAM-based estimates marked | views of run40's build (the mended RTL, not signed off): `make views` in run40, every view read back (runs/20), doc/integration.rst, this table; release 1.1's from run33 (runs/17) |

## Open

The clock-pin slew and clock insertion are in signoff/pending with their
figures and attempts. runs/08 to runs/20 have the analysis.

- Idle ratio: 15.77% in run40 against the 15% limit (run33: 14.38%), the
  same after a block end; idle standard-cell power rose from 0.1730 to
  0.1967 mW and workload power from 1.2031 to 1.2472 mW. The reset-crossing
  mend (4bdfbbe) put a second synchronizer into each of
  u_fir_reset_in_core and u_core_reset_in_fir, four more always-on
  flip-flops at about 3.0 to 3.4 uW each in idle, about 13 uW of the
  24 uW rise. The rest of the rise is not traced, and no change is made
  or tried (runs/20).
- run40's build was seeded: floorplan to global routing came from run38's
  build (commit 3ccd803), whose stage inputs equal 99270fd's (runs/20).
  No single run has built the mended RTL from synthesis to sign-off.
- Placement padding (3ccd803): each stage pads the matching cells present
  when it starts, so a buffer that a stage's repair makes inside a padded
  module is unpadded there and padded from the next stage on. The route
  stage keeps the padding on the synthesized gates only (ab8b7ec); the
  stages before it passed their placement checks in run38, but the rule
  is not the same in every stage.

- SRAM output capacitance, which failed run33 (u_fir/u_tap0 dout0[0],
  30.67 fF against 27.56 fF at ss): passed in run40, with no SRAM output
  within 3% of its limit in any ECO round, after commit 3a85290 kept only
  registers out of the die corners (runs/18, runs/20).
- Clock insertion: clk_core 4.197 ns at ss in func and capture and
  5.133 ns in shift against 3.8 ns, and its skew 0.645 ns against 0.6 ns;
  clk_fir (3.797 ns) and clk_cfg (3.795 ns) meet it (run40; run33: clk_core
  4.034 and 4.990 ns with 0.487 ns of skew, clk_cfg 3.900 ns). run40's
  latest core register is a transform-store register. The bound table in doc/plan.rst (Clock insertion)
  shows why: the pin's port buffer, root gate and OR and a trunk, gate and
  leaf for 18,759 registers come to about 3.8 ns before routing from any
  root point, and ``scan_clk`` adds 1.29 ns from the south edge. The OCC
  arrangements that shorten it would break the idle ratio.
- Clock-pin slew: 131 register clock pins over 150 ps at tt, worst
  229.78 ps at u_xform/first_re_q[17], 127 of them on the transform
  store's words (run40; 33 and 160 ps in run33, 33 and 158 ps in run31,
  78 and 193 ps in run23). run40's ECO split 71 leaves in its first round
  and left 77 over 0.2 ns at ss. Each word's 32 registers are placed with the bit
  slices that read them, up to 1,200 um apart, below one sdlclkp_4 and
  one clkinv_16 that drive five or six leaves standing together. Leaves
  moved to their own registers (trial A, runs/17) took the clock stage's
  pins over 0.2 ns at ss from 207 to 114 but cost 0.16 ns of core
  insertion; split copies kept near their registers (trial C) changed
  little. Read at tt on run40's final database (runs/21), the slow leaves'
  own output follows their input slew, up to 0.84 ns below the word
  gates, whose clkinv_16 parent drives 5 to 12 leaf inverters (37.7 fF of
  pin each), to which the route ECO's split adds copies; two ungated
  leaves, one with u_xform/first_re_q[17], reach 540 and 900 um. `scripts/clock_slew.tcl`
  splits each slow leaf by span and regroups its parent to four loads a
  copy: on placement estimates of run40's routed database it took the pins
  over 0.17 ns at ss from 173 to none (`scripts/clock_slew_probe.tcl`),
  and no routed result exists. In the route ECO's first round (run42, 1,072
  cells changed) the detailed router crashed in pin access; at global
  routing (run43, run44) the incremental routing looped on overflow or,
  allowed congestion, left inconsistent parasitics (EST-0104); in the
  repair stage (run45, `scripts/trial_repair_clock_slew.patch`) it added
  about 620,000 um of wire, global routing failed with 2,188 edges of
  overflow on met3 and met4, and hold stood at -0.20 ns after repair.
  The route ECO now pairs the slow leaves' parents as buffers instead
  (runs/22): in run47's first round 45 parents were paired, and its
  extraction then read 145 leaves over 0.2 ns at ss (run40's round: 83),
  143 of them below a buffer, which its second round split; clk_core's
  latest register came 0.17 ns later (4.263 ns against 4.090 ns before
  the round's balancing) and clk_fir's 0.15 ns (3.908 ns). Gates per group
  of nearby bits or a placement that keeps a word together are not tried.
- Hold at ff: +0.034 ns in every mode (run40; +0.080 ns in run33,
  +0.014 ns in run31).
- DRT-0352 in the route ECO's antenna routing (run30) is fixed at its
  source (commit d2ddcd9, the antenna repair allows congestion, held in
  run31). The retry that the same commit put into ``route_again`` does not
  clear the congested marks (probe, runs/16); commit 957b1ad replaced it
  with one that writes the marked guides again unmarked, which passed the
  probe; no route stage since (run31, run33, run40) has met DRT-0352, so it has
  not run there.
- Antennas into SRAM inputs: in run19 and run20 two nets into data inputs
  of the subband-history SRAM stayed over the met4 side-area ratio after
  six rounds of diodes (runs/12). Later route stages' antenna rounds
  cleared them, and sign-off's antenna check passed in run23, run31,
  run33 and run40. A
  repeater beside such an input, the fix at the cause, is not written.
- Detailed routing in a new session on a saved routed database stalls
  (runs/14; run31's ECO trial, 492 violations from the 4th to the 64th
  iteration, runs/16), so a failed route stage can't be resumed, a timing
  ECO can't run as a stage of its own, and the route stage has to run
  from global routing in one session. Within the session, the ECO's
  incremental detailed routing crashed in pin access (signal 11,
  FlexPA::genInstRowPattern) in run46, whose ECO had rebuilt cells under
  their old names with masters whose output pin is named differently, and
  in run42, whose cause was not found; with new names run47's round
  routed (runs/22).
- The cell count is about twice the requirements' estimate. The locked
  planned size (76,000 cells) is itself twice the requirements' 38,000.
- Mutants: with the extra benches, 28 of 30 of the draw and 18 of 20
  control mutants are caught (signoff mutants in run40, on 99270fd's
  sources; the same counts on e84811d's). The survivors are 12 (the
  history RAM's port gate held open in a fir reset), 15 (one delay-line
  element without its reset), 102 (``fir_rst_in_core_n`` stuck at 0 in
  the transform's ``abandon`` term, as run40's sign-off describes it) and
  113 (the clk_cfg gate's reset term). As far as they were read on the
  sources before the reset-crossing mend, 15 reloads zero during every
  reset because the line's clock runs then, and 12 and 102 only keep a
  clock on longer, so no bench can see them; no proof has confirmed that,
  102 has not been read again on the mended sources, and 113 has not been
  read. At a release only the
  design's own bench counts, and it catches 83.3% of the draw, under the
  85% bar: the
  test-mode bench would have to become one of the top bench's runs, which
  already number twelve, the limit.

RTL is frozen at commit 84ff7bf (doc/plan.rst, RTL freeze). Release 1.1
changed it twice with reasons from runs/14: commits 71d64f4 (valid
samples behind their own gates) and d9a7ae6 (root gates inside the OCCs).
The design faults after release 1.1 changed it in 4bdfbbe, e75cb8e,
1f95e92 and df7c5a2.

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

The views of the mended RTL come from run40 (commit 99270fd, runs/20):
`make views` ran in that build and read every view back, and
doc/integration.rst gives their clock insertion and port arrivals. They
are not signed off and not released. The commits after 99270fd change
documents, run records and the pending rows' text, and add scripts outside
the flow (`scripts/clock_slew.tcl`, `clock_slew_probe.tcl`,
`clock_leaf_inputs.tcl`, `trial_repair_clock_slew.patch`, runs/21; they
ran at commit a420205); the flow changes of 15ca2b3 to fcb8966 were taken
back in 8cf6736. From eabf3b4 on the route stage differs from 99270fd's
(`flow/route.tcl`, `flow/spef_pin_rename.py`, the Makefile's route stage
inputs: the buffer pairs of runs/22); every other stage input equals
99270fd's.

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
holds the figures of run33 (runs/17, written by its `--record`). The design is not signed off: the misses above
stand, each with its best figure.

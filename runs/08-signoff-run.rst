Sign-off run: release 1.0
=========================

``make signoff NUM_CORES=6 ROUTE_CORES=8 SIGNOFF_RECORD=--record`` ran on
2026-12-23 in a fresh clone of commit 39e9855, with build/ a link to an
empty folder. Synthesis to global routing took 12 minutes, detailed routing
with its antenna rounds and the route stage's ECO 2 hours 10 minutes, the
views 15 minutes, and signoff 21 minutes with DRC (31 minutes) beside it.
This is the release run. A sign-off ECO was tried on its routed database
afterwards and reverted (below).

Verdict
-------

Global routing ended with no overflow (met1 to met4 at 28, 35, 14 and 13%).
Detailed routing went from 60,956 violations to 0, the three antenna rounds
took 105, 19 and 5 nets, and the route stage's ECO (flow mode, its own
extraction, routed worst setup +0.21 ns and hold -0.15 ns before it) changed
744 cells and routed 1,511 nets again. signoff:

.. code-block:: text

   PASS  design bench coverage mutants gatesim size equiv rtl structure crossings
         placement macros grid routing antenna power ir drc lvs corners parasitics
         sdc constrained exceptions goals (25 checks)
   FAIL  electrical   19 of 29 items passed
   FAIL  slack        60 of 63 items passed
   OPEN  clocks       18 of 21 items passed
   SIGNOFF FAIL anc (not signed off): 25 passed; failed: slack, electrical; open: clocks

   setup/shift/ss_100C_1v60  -0.011651 ns, rst_fir_n to u_fbank/issue_done$_DFF_PN0_/D; 1 of 45260 endpoints miss
   hold/shift/tt_025C_1v80   -0.012333 ns, u_cdc/u_swap/gray_q[14]$_DFF_PN0_/Q to u_cdc/u_swap/g_sync[14].u_sync/stage1$_DFF_PN0_/D
   hold/shift/ff_n40C_1v95   -0.075614 ns, same path; 14 of 44854 endpoints miss, by 0.4151 ns in all
   slew/func/ss_100C_1v60    14 pins over; worst u_fir/_5249_/A2 1.746 ns (at most 1.5), u_fir/_5242_/B 1.746 ns
   capacitance/func/ss       3 pins over; worst u_fir/wire4222/X 95.26 fF (at most 81.49), hold4259/X 111.4 fF (at most 100.7)
   capacitance/func/tt       u_fir/u_hist/u_ram/dout1[29] 27.82 fF (at most 27.56)
   pending/port_buffers      nothing fails under the pending row anc:electrical:port_buffers: remove the row
   slew/func/tt_025C_1v80    314.62 ps (at most 150), u_fir/drop_count[5]$_DFFE_PN0P_/CLK; 269 of 21304 pins over

.. list-table:: Worst slack (ns) per mode and corner, signoff slack
   :header-rows: 1

   * - Mode
     - setup ss
     - hold ss
     - setup tt
     - hold tt
     - setup ff
     - hold ff
   * - func
     - +0.001
     - +0.491
     - +3.221
     - +0.158
     - +3.899
     - +0.058
   * - capture
     - +0.001
     - +0.491
     - +3.221
     - +0.158
     - +3.899
     - +0.058
   * - shift
     - -0.012
     - +0.126
     - +5.623
     - -0.012
     - +7.907
     - -0.076

The own checks (``make own-checks``): OCC simulation 103 passed, four-state
simulation 9, clock-gating test 32, RAM-init test 37; scan shift through all
eight chains on the final netlist (5,332 shift cycles, 370 s); chains 17
checks passed (2,661 flops a chain, 2 lockups, no chain end on a
synchronizer); floorplan all checks passed, among them the domain regions
(2,244 fir and 19,077 core registers and macros, none on the wrong side of
x 1,120.1 um). The OCC simulation, a deliverable, ran every capture in
both domains, with the functional clock held and running and the fall of
``scan_en`` at eight phases; a few of its lines:

.. code-block:: text

   PASS good/shift
   PASS good/capture_core_held_phase0_window240 (scan_en high 892.8 ns before; 2 pulses, narrowest high 5952 ps, low 5952 ps; ...
   PASS good/capture_fir_held_phase0_window240 (scan_en high 485.7 ns before; 2 pulses, narrowest high 6782 ps, low 6782 ps; ...
   103 passed, 0 failed

The clock report and the idle ratio failed:

.. code-block:: text

   func     ss_100C_1v60   core       18759     3.741     4.913     1.172  fail (insertion over 3.8 ns)
   func     ss_100C_1v60   fir         2228     3.408     3.976     0.568  fail (insertion over 3.8 ns)
   func     ss_100C_1v60   cfg          298     3.898     4.037     0.139  fail (insertion over 3.8 ns)
   shift    ss_100C_1v60   core       19057     5.035     6.208     1.172  fail (insertion over 3.8 ns)
   shift    ss_100C_1v60   fir         2228     3.409     3.977     0.568  fail (insertion over 3.8 ns)
   func     ff_n40C_1v95   core       18759     1.335     1.802     0.467  pass
   func     ff_n40C_1v95   fir         2228     1.188     1.501     0.313  pass
   func     ff_n40C_1v95   cfg          298     1.374     1.423     0.048  pass
   shift    ff_n40C_1v95   core       19057     1.867     2.334     0.467  pass
   shift    ff_n40C_1v95   fir         2228     1.193     1.507     0.313  pass
   func     ss_100C_1v60   cfg_clk pin 3.802 ns, mean of 104 AXI4-Lite port registers (clk_cfg) 3.997 ns, difference -0.195 ns  pass
   func     ff_n40C_1v95   cfg_clk pin 1.371 ns, mean of 104 AXI4-Lite port registers (clk_cfg) 1.399 ns, difference -0.028 ns  pass

   run               window ns   cells mW   clock mW  clock %  leakage mW
   test=workload       8035178     1.2396     0.5133     41.4      0.0013
   test=idle            813840     0.2269     0.1532     67.5      0.0013
   idle ratio 18.31% (limit 15%)
   test=idle_block      813840     0.2269     0.1532     67.5      0.0013
   idle ratio 18.30% (limit 15%)

Capture gives the func figures in every row. The always-on groups were
judged for insertion alone: the AXI4-Lite valid registers, balanced to the
port registers, at 4.210 ns in func (ss), and in shift the core's always-on
registers at 5.504 ns. The idle-after-block figure was measured by hand
with the target's own commands, because make stopped after the first ratio
failed; the target now runs both (commit df193a0).

Against the first full pass (runs/06): the tie net is gone (one conb_1
beside each load group), both clock inputs have their port buffer, the idle
ratio fell from 28.2 to 18.3%, and the worst register clock-pin slew from
718 to 315 ps, with more pins over (269 against 205). Setup and hold, met
everywhere in runs/06, now miss in shift by 12 and 76 ps.

signoff/pending then held stale rows, among them one for the port buffers
that now pass, and none for the shift timing. With the renewed list,
``signoff run --only slack,electrical,clocks`` on the same database
(the pending list of commit 06ce5dc) read all three OPEN:

.. code-block:: text

   OPEN  electrical   19 of 28 items passed
   OPEN  slack        60 of 63 items passed
   OPEN  clocks       18 of 21 items passed

Sign-off ECO, tried and reverted
--------------------------------

The misses of slack and electrical are paths that the route stage's ECO
judged in the flow mode with one extraction for both corners. In shift both
trees run on ``scan_clk`` and the core tree is about 1.6 ns later than the
fir tree, so the fir-to-core gray-code synchronizers get a hold check there.
A new stage (commit 31c00c6) opened the routed database, extracted the slow
and fast corners with the kit's max and min rules, timed shift and repaired.
Its report before repair matched sign-off's (setup -0.01, hold -0.08 ns, the
same slew and capacitance pins); after repair, before routing:

.. code-block:: text

   [INFO RSZ-0039] Resized 92 instances.
   [INFO RSZ-0038] Inserted 27 buffers in 44 nets.
   [INFO RSZ-0032] Inserted 27 hold buffers.
   == shift, repaired, before routing
   worst slack max 0.09
   worst slack min 0.05
   eco: 272 cells new, resized or moved; 603 nets routed again

Detailed routing in that new session stopped on wires with segments a few
nanometres to a few microns off orthogonal (DRT-1010), most of them at the
SRAM pin rows and on the reset fanout trees, on nets the ECO had not
touched. A scan of the routed database's wires with the odb decoder found no
such segment, so they arise when the router reads the database again. The
stage took those nets' wires off and routed again, seven times (179, 67, 16,
9, 4, 4 and 2 nets); the eighth try reported 186,871 violations in its first
iteration and was stopped. The stage was reverted (commit 4009761), and the
release stays on the route stage's own ECO. A repair in the route stage's
own session, where the router keeps its state, is the next step: timing
shift there as well needs a second constraint set in that session.

Clock insertion after routing
-----------------------------

The routed insertion came out 0.73 ns over the clock stage's estimate on
the core tree (4.91 against 4.18 ns in func at ss) and 0.27 ns on the fir
tree (3.98 against 3.71 ns), and the core skew doubled (1.17 ns). The
latest core path, read stage by stage with ``scripts/clock_stages.tcl`` on
the final database and the slow SPEF, lost its time on the trunk (2.12
against 1.62 ns) and below the unit gate (0.75 against 0.58 ns). The first
trunk net runs 1.0 mm on met2:

.. code-block:: text

   - clock_repeater_3_net ( clock_repeater_19 A ) ... ( clock_repeater_3 X ) + USE CLOCK + NONDEFAULTRULE clock_double
     NEW met2 ( 1972710 1151580 ) ( * 1173000 )
     NEW met2 ( 1973170 1173000 ) ( * 1662940 )
     NEW met2 ( 1983750 1662940 ) ( * 2076900 )

Clock nets may use met2 to met4, and the double-width rule defines met3 and
met4 only, so vertical runs that the router puts on met2 are minimum-width
met2 at about 0.9 ohm/um, against the 0.078 ohm/um of the wide met3 and
met4 wire that the clock stage assumes. Between ``clock_repeater_3`` and
``clock_repeater_19`` the wire took 0.46 ns after routing and 0.03 ns at
the clock stage. The clock stage's estimate also gives every clock net,
leaves included, the wide trunk wire, so the routing margin of 0.2 ns in
the budget is too small.

Clock nets on met3 and met4 alone were judged at global routing on a clone
(from the floorplan on, 6 threads), with the clock report on global-route
parasitics:

.. list-table:: Global routing, ss, late (ns)
   :header-rows: 1

   * - Clock layers
     - Overflow
     - func core (skew)
     - func fir (skew)
     - shift core
   * - met2 to met4 (release)
     - 0
     - 4.638 (0.932)
     - 3.887 (0.346)
     - -
   * - met3 and met4
     - 0
     - 4.511 (0.767)
     - 3.906 (0.374)
     - 5.482

It saves 0.13 ns on the core tree at global routing and was not routed; it
is not in the release.

Third attempt at the core insertion
-----------------------------------

The design review's fix for the core domain (case 18: the core OCC in the
middle of the east half) had been estimated and not run. It was run at the
clock stage on this run's own placement inputs (the power-grid database of
this run, global and detailed placement again at 6 threads, the clock stage
at 6), in a scratch clone that was not committed. The changes, all in the
flow scripts:

- ``flow/place.tcl``: the core side of u_clkrst (OCC, root gate, cfg gate,
  divider, synchronizers) and its always-on loads stand at x 1,993,
  y 1,105 um, the middle of the core domain, in place of the clk_core pin
  in the AXI gap (x 2,078 um on the north edge).
- ``flow/cts.tcl``: the clk_core port buffer stays at the pin and drives the
  1,167 um to the OCC through repeaters: one clkbuf_16 at the pin (C1), or
  two clkinv_16 at a third and two thirds of the way (C3).
- ``flow/settings.tcl`` (C3 only): ``root_reach`` 0 in place of 900, so that
  only gates whose registers spread widely move beside the root gate; in
  C1 every gate within 900 um of the now central root gate moved there and
  grew its own tree out to its registers (1.29 ns below the gate).

.. list-table:: Clock stage, ss, late (ns), scripts/clock_report.tcl and scripts/clock_stages.tcl
   :header-rows: 1

   * - Try
     - func core
     - func cfg
     - func fir
     - shift core
     - shift fir
     - skew core
     - always-on
   * - K1 (chosen, this run's clock stage)
     - 4.179
     - 3.918
     - 3.706
     - 5.103
     - 3.732
     - 0.609
     - 75.8 uW
   * - C1
     - 4.710
     - 4.551
     - 3.706
     - 4.723
     - 3.897
     - 0.460
     - -
   * - C3
     - 4.528
     - 4.365
     - 3.699
     - 4.496
     - 3.884
     - 0.586
     - 163.7 uW

Stages of the latest core path in func, C3 against K1: port buffer and
wire 0.941 (0.411), OCC 0.622 (0.619), root gate 0.428 (0.407), trunk to
the unit gate 1.410 (1.624), unit gate 0.543 (0.542), tree below the gate
0.584 (0.576). The latest registers are the transform store's words in both.

A smaller trial on the same placement moved the parity buffer of each
trunk from its first stage to its last (the first stage, a clkbuf_16 into
330 fF, took 0.61 ns): func core 4.212 ns, fir 3.807 ns, worse in both,
because the root gates then drove the trunks' first inverters and their
wires directly.

What it showed: the trunk to the transform store lost only 0.21 ns for about 0.9 mm less distance, while the
pin's route to the OCC added 0.53 ns. Below the root gate the trunk's cost
is its count of levels, not its length: about 150 gates take a chain and two
or three four-way levels of clkinv_16 from any root point, each 0.3 to
0.6 ns at ss with its branch wires. The latest core path has 11 cells from
the pin (port buffer, OCC gate and OR, root gate, three or four trunk
stages, unit gate, two leaf stages) at 0.27 to 0.61 ns each at
ss_100C_1v60, about 3.9 ns before any wire; a central OCC moves wire from
below the root gate to above it. Shift gained 0.6 ns, since ``scan_clk``
then travels 1.9 mm in place of 3.1 mm, but still misses by 0.7 ns, and the
always-on clock load more than doubled (clk_core 356 fF, clk_cfg 306 fF:
164 uW against 76 uW), which alone would take the idle allowance. The
arrangement was not carried further.

Idle power
----------

Sign-off's instance powers of the idle run (tt, routed) account for the
whole 0.227 mW, and every part of it belongs to the always-on structure;
outside it no cell draws over 10 nW:

.. list-table:: Idle run, standard cells (uW)
   :header-rows: 1

   * - Group
     - Power
     - Largest items
   * - always-on registers (19)
     - 59.4
     - clk_cfg divider 7.9, ``capture_valid`` 3.5, reset and wake synchronizers 1.7 to 3.5 each, AXI4-Lite valid registers 2.0 each
   * - clock buffers (12)
     - 58.6
     - the always-on clkbuf_2 beside each OCC 10.7 and 9.7, balancing chains of the always-on port registers (clkdlybuf4s50 and clkbuf) 38
   * - clock gates (11)
     - 48.2
     - cfg gate 15.3, the OCCs' functional gates 10.5 and 8.4
   * - port buffers
     - 34.5
     - clk_core 14.1, clk_fir 11.3, ``cfg_clk`` output 9.2
   * - logic
     - 25.1
     - the OCCs' ORs 10.1 and 5.9, the clk_cfg divider's logic 8.9

With the workload's 1.240 mW, 15% allows 0.186 mW. The balancing chains of
the always-on port registers (38 uW) are the one part that the plan could
drop, by timing the AXI4-Lite valid registers and ``capture_valid`` from
their own arrival; that alone would give about 15.2%.

Not run
-------

``signoff run signoff/anc.toml --release`` ran on the same database, in
the clone at commit 39e9855:

.. code-block:: text

   FAIL  record       14 of 19 items passed
         fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_power_to_ns
         fail wire_length_um: 4.5054e+06, recorded as 3.9217e+06 (within 7.84e+04)
   SIGNOFF FAIL anc (not signed off): 25 passed; failed: slack, clocks, electrical, record

Under the release bars the open clock items fail too. The record check
compared the run with the runs/signoff.csv of that commit, from runs/06; the
file now holds this run's figures. The sign-off ECO was not
finished, the met3-and-met4 clock layers were not routed, and the third
arrangement was judged at the clock stage only. The flow's global-route and
clock-stage figures above are from scratch clones that were not committed.

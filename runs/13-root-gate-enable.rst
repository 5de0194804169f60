Sign-off of run20, the fir root gate's enable, and run22
=======================================================

The session before stopped while run20's route stage was extracting after
its first ECO round. This session found run20's ``route.odb`` saved
(15:32, after ECO round 1 and its antenna rounds), took it through the
final stage, the views and sign-off, traced the one setup miss to the
placement of three clkrst cells, and fixed it in the global placement
stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - End
   * - run20, to sign-off
     - bae8e88, run19's folder; ``make signoff NUM_CORES=4 SIGNOFF_JOBS=4``
       from the saved ``route.odb``
     - SIGNOFF FAIL (below). The route stage's checks after ECO round 1
       (extraction, electrical misses, rounds 2 and 3) did not run.
   * - run21
     - d51c567, a fresh clone, ``make signoff NUM_CORES=8 ROUTE_CORES=14
       SIGNOFF_RECORD=--record``
     - stopped by hand in detailed routing. Synthesis to global routing
       repeated run19's to the figure (setup -0.68 ns at global routing,
       +0.13 ns and hold +0.09 ns after repair), so the run would have
       repeated run20 with its known miss.
   * - exp22, then run22
     - 49f324a (the fix below); a fresh clone whose synthesis, floorplan
       and power grid were copied from run21 (same sources, same hashes),
       every stage from global placement on run here at 8 threads, the
       route stage on 14
     - see its section

run20 at sign-off
-----------------

.. code-block:: text

   FAIL  slack   61 of 63 items passed
         fail setup/func/ss_100C_1v60: -0.13935 ns, u_tapload/overrun_count[3]$_DFFE_PN0P_/Q to u_clkrst/u_fir_root_gate/u_icg/GATE; 1 of 45061 endpoints miss
         fail setup/capture/ss_100C_1v60: -0.13935 ns (the same path)
   OPEN  clocks  18 of 21 items passed
         fail slew/func/tt_025C_1v80: 179.29 ps (at most 150), u_xform/u_store/g_word[27].value[8]$_DFF_P_/CLK; 90 of 21304 pins over
   FAIL  routing 5 of 6 items passed
         fail rules/Metal_Spacing/met3: 1, clock_repeater_10_net at 1771.460 1111.180 um
   FAIL  drc     3 of 4 items passed
         fail rule/m3.2: 2 at (1771.76, 1111.18), (1771.16, 1111.18)
   SIGNOFF FAIL anc (not signed off): 24 passed; failed: routing, drc, slack, record; open: clocks

Antenna, electrical (28 of 28), LVS, gate-level simulation, equivalence,
crossings and power passed. The record check failed on the setup slack
and on the count of excepted endpoints against runs/signoff.csv, written
by runs/09. The own checks: insertion and skew failed at ss in every
mode, the idle ratio failed, and the tests, the scan shift through every
chain, the chain check and the floorplan check passed.

.. list-table:: run20 against run15 (runs record 10), at ss unless named
   :header-rows: 1

   * - Figure
     - run15
     - run20
   * - Insertion, func: core, fir, cfg (ns)
     - 4.525, 3.905, 4.074
     - 4.371, 3.884, 4.044
   * - Insertion, shift: core, fir (ns)
     - 5.711, 3.928
     - 5.425, 3.905
   * - Insertion at ff, most (ns)
     - 1.690
     - 1.637
   * - Skew, func: core, fir, cfg (ns); at ff
     - 0.791, 0.458, 0.211; 0.347, 0.227, 0.065
     - 0.617, 0.480, 0.114; 0.265, 0.241, 0.054
   * - cfg_clk against the AXI4-Lite port registers (ns), ss and ff
     - -0.258, -0.052
     - -0.046, +0.021
   * - Register clock pins over 150 ps at tt, worst
     - 404, 324 ps
     - 90, 179 ps
   * - Setup, func and capture, ss, tt, ff (ns)
     - +0.210, +3.636, +4.160
     - -0.139, +3.614, +4.140
   * - Setup, shift, ss, tt, ff (ns)
     - +0.352, +5.686, +7.916
     - +0.005, +5.451, +7.768
   * - Hold, every mode, ss, tt, ff (ns)
     - +0.428, +0.173, +0.082
     - +0.368, +0.099, +0.012
   * - Workload power, tt (mW)
     - 19.46
     - 19.47, 18.22 of it the nine SRAMs (estimate)
   * - Idle ratio (idle, workload, standard cells, tt)
     - 18.12% (0.224, 1.237 mW)
     - 18.95% (0.2375, 1.2532 mW), the same after a block end

The ECO's clock work has done what runs record 11 asked of it: the leaf
splits took the slow pins from 404 to 90, the balancing cells that came
out took 0.15 ns off the core domain and 0.17 ns off its skew, and the
realigned cfg_clk passes. Core skew misses 0.6 ns by 17 ps.

The setup miss
--------------

The path ends at the enable of the fir root gate, ``fir_run | fir_wake``,
which starts at the fir registers' clock (3.74 ns) and is captured at the
root gate's (1.37 ns). Its cells in run20's routed database:

.. code-block:: text

   u_cdc/_063_ nand2_8        704.7 2154.2
   _12_ nand3_4              1008.8 1150.6   fir_run
   u_clkrst/wire434 buf_16   1302.7 1430.7
   u_clkrst/wire433 buf_16   1669.8 1721.8
   u_clkrst/_10_ inv_1       2062.6 2165.1
   u_clkrst/_12_ nand2_8     2092.5 2170.6   fir_run | fir_wake
   u_clkrst/u_fir_root_gate/wire408 buf_16  1757.2 1493.3
   u_clkrst/u_fir_root_gate/wire407 buf_16  1429.7  780.6
   u_clkrst/u_fir_root_gate/u_icg          1064.9   19.0   (GATE)

and ``fir_wake`` came to ``u_clkrst/_11_`` beside ``_12_`` from its
synchronizer at (1090, 31) through ten buf_8 repeaters. The global
placement stage moves every clkrst cell beside a clock pin after
placement: the named fir-side instances beside clk_fir on the south
edge, and every other one, the enable's three glue cells among them,
beside clk_core in the north-east corner. The enable therefore went
from the middle of the die to the north-east corner and back to the south
edge, through 2 ns of wire buffers, and the net into GATE carried 37
antenna diodes. The route ECO's ``repair_timing`` read the path at
-0.134 ns, got it to -0.007 ns with four resized cells, and stopped
(RSZ-0062); routing the changed nets again left -0.139 ns at sign-off.

Fix (commit 49f324a): a clkrst glue cell whose every load stands on the
fir side joins the fir side, repeated until nothing more joins. On
exp22's placement the three cells went there
(``u_clkrst/_12_``, ``_10_``, ``_11_``). Judged at global routing, by
``report_checks -to u_clkrst/u_fir_root_gate/u_icg/GATE`` at ss with
placement estimates on each run's ``groute.odb``:

.. list-table::
   :header-rows: 1

   * - Figure
     - run21 (as run19, run20)
     - exp22
   * - Root gate enable slack at ss (ns)
     - +0.054
     - +0.273
   * - From ``_12_`` (fir_run) to GATE (ns)
     - 3.17
     - 0.89
   * - Setup and hold after repair at global routing (ns)
     - +0.13, +0.09
     - +0.14, +0.08
   * - Global routing overflow
     - 0
     - 0

The path's front, in u_cdc's status comparators, is slower in exp22
(the repair stage sized it only to its margin), so the gain is 0.22 ns of
the 2.27 ns taken off the tail.

The met3 spacing miss
---------------------

Routing and DRC both failed on one spot of ``clock_repeater_10_net``, a
trunk net that was routed under the double-width rule, which the route
stage takes off before the antenna rounds (commit 3a245ae, runs record
10). The net's wire in the database has no width rule of its own: the
router took the width from the net's rule, and kept only the rule's end
extension of 0.3 um in each point. With the rule taken off, the database,
the final DEF and the GDS all hold the trunk at the default 0.3 um (the
GDS shape at x = 1760 um measures 0.30 um high), with the 0.3 um
extensions left. At x = 1771.46 um the wire steps down 0.56 um from the
track at y = 1111.46 um to one at 1110.90 um (its other steps are
0.68 um deep), and across the step the two segments' extensions stand
0.26 um apart, under the 0.3 um of m3.2. The step is already in the
database that detailed routing saved (``drouted.odb``), where the 0.6 um
rule made it one shape. The router's own check read 0 violations.

This also means that every trunk is single-width in the final layout and
in every extraction after the rule comes off, the ECO's and sign-off's
included, in run15 as in run20: the clock figures above are those of
0.3 um trunks at double spacing. Not fixed. Keeping the rule to the end
brings back the incremental global routing's failure that removing it
cured (GRT-0273, then GRT-0183, runs record 10); assigning it again after
the last routing would widen wires routed for the default width.

run22
-----

exp22's folder went on as run22 from its global-routed database at
16:57, with ``make signoff NUM_CORES=8 ROUTE_CORES=14
SIGNOFF_RECORD=--record`` at commit 49f324a. Detailed routing ran to the
64th iteration and ended with 2 met1 shorts (18:56); the first antenna
round's routing cleared them (0 violations). Antenna rounds 80, 15, 4, 2
and 1 nets, then none. Routed and extracted, before the ECO: setup
-0.39 ns (TNS -0.77 ns), hold +0.03 ns.

ECO round 1 (``route.log``):

.. code-block:: text

   eco round 1: cfg_clk pin 3.769 ns, mean of 104 AXI4-Lite port registers 4.034 ns
   eco round 1: 1 clkbuf_2 in front of the cfg_clk port buffer
   eco round 1: 38 clock leaves over 0.2 ns split
   remove_late_pads clk_core: earliest 3.816 ns, latest 4.409 ns by the removed cells' delays
   remove_late_pads clk_fir: earliest 3.432 ns, latest 3.874 ns by the removed cells' delays
   remove_late_pads: 10 cells out
   [INFO RSZ-0094] Found 3 endpoints with setup violations.      (worst -0.135 ns, u_xform/u_gate/u_icg/SCE)
   final |       0 |       3 | ... |    0.197 | ...               (3 cells resized)
   eco round 1: 478 cells new, resized or moved; 1110 nets routed again
   antenna round 1: 18 nets    antenna round 2: 3 nets
   == routed again, extracted
   worst slack max 0.19
   worst slack min 0.00
   clock leaves over 0.2 ns: 46
   electrical misses after round 1: 47

The root gate's enable no longer stood among the setup misses that the
ECO repaired. Round 1 split 38 leaves and the extraction after it found
46 over 0.2 ns, so the clock-leaf split on the extracted wires does not
settle in one round. Round 2 split those 46 and changed 187 cells, 333
nets routed again (20:09). The rounds after it, on their own extraction:

.. list-table::
   :header-rows: 1

   * - After
     - Setup (ns)
     - Hold (ns)
     - Leaves over 0.2 ns
     - Hold buffers put in by the round
   * - round 1
     - +0.19
     - 0.00
     - 46
     - 187
   * - round 2
     - +0.14
     - -0.18
     - 50
     - 87
   * - round 3
     - +0.29
     - -0.44
     - 102 (134 slew and capacitance misses with them)
     - 103

Each round splits the leaves that the extraction shows over the limit,
repairs setup and hold with the new leaves' wires not yet routed, then
routes again. The routed wires of the new leaves change the clock arrivals
that the hold repair had judged, and every split loads its parent with one
more input, so the count of slow leaves grew from 38 to 46 to 50 and hold
went from 0.00 to -0.18 ns between the first and second rounds. Round 3
is the last the stage runs, so what its routing leaves is what sign-off
reads. After it the inputs of the round's new leaf drivers read up to
2.12 ns of slew (``clock_repeater_2482/A``): each split puts a copy of
the leaf driver, a clkinv_16, on the parent net, and the parents of
leaves split in every round carried several.

Fix (commit c3d6a4d): leaves are split in the first ECO round only, and
the later rounds run for slew and capacitance misses alone. run20, whose
single round went through sign-off, had no electrical miss and hold met
at every corner. The change has not been through a run.

run22 at sign-off
-----------------

Sign-off of run22's final database, ending ``SIGNOFF FAIL anc (not signed
off): 23 passed; failed: routing, drc, slack, electrical; open: clocks``:

.. code-block:: text

   FAIL  electrical 22 of 28 items passed
         fail slew/func/ss_100C_1v60: 32 pins over; worst clock_repeater_2482/A 2.119 ns (at most 1.5)
         fail slew/func/tt_025C_1v80: 12 pins over; worst clock_repeater_2482/A 1.611 ns (at most 1.5)
   FAIL  slack      54 of 63 items passed
         fail hold/func/ss_100C_1v60: -0.15269 ns, u_xform/wr_data_q[9]$_DFFE_PP_/Q to u_xform/u_store/g_word[38].value[9]$_DFF_P_/D; 3 of 44935 endpoints miss
         fail hold/func/tt_025C_1v80: -0.36834 ns, the same path; 49 endpoints miss
         fail hold/func/ff_n40C_1v95: -0.43873 ns, the same path; 116 endpoints miss
   OPEN  clocks     18 of 21 items passed
         fail slew/func/tt_025C_1v80: 268.57 ps (at most 150), u_xform/u_store/g_word[38].value[15]$_DFF_P_/CLK; 184 of 21304 pins over
   FAIL  routing    5 of 6 items passed
         fail rules/Metal_Spacing/met3: 6, clock_repeater_10_net at 1843.220 1094.885 um, clock_repeater_10_net at 2004.220 1094.885 um, clock_repeater_1495_net ...

DRC failed on 12 m3.2 spots at the same trunks. Setup passed in every
mode and corner (func +0.286, +3.620, +4.138 ns at ss, tt, ff; shift
+0.386 ns at ss; capture +0.414 ns at ss), so the root gate's enable is
met on the routed wires. Antenna, LVS, gate-level simulation, equivalence,
power and IR drop passed. The hold misses are the same in shift and
capture. The own checks:

.. list-table:: run22 against run20, at ss unless named
   :header-rows: 1

   * - Figure
     - run20
     - run22
   * - Insertion, func: core, fir, cfg (ns)
     - 4.371, 3.884, 4.044
     - 5.494, 3.920, 4.114
   * - Insertion, shift: core, fir (ns)
     - 5.425, 3.905
     - 6.526, 3.947
   * - Skew, func: core, fir, cfg (ns); core at ff
     - 0.617, 0.480, 0.114; 0.265
     - 1.679, 0.488, 0.130; 0.890
   * - cfg_clk against its port registers (ns), ss and ff
     - -0.046, +0.021
     - -0.081, +0.006
   * - Register clock pins over 150 ps at tt, worst
     - 90, 179 ps
     - 184, 269 ps
   * - Idle ratio (idle, workload, standard cells, tt)
     - 18.95%
     - 18.61% (0.2332, 1.2535 mW), 18.60% after a block end

The latest core register (``u_xform/u_store/g_word[38].value[15]``), the
worst register clock pin and the worst hold path all lie in the transform
store, and the pins over 1.5 ns are the inputs of leaf drivers numbered
from the later rounds' splits (``clock_repeater_2477`` to ``2489``). That
the store's late clock comes through those overloaded parents is the
reading of these reports; the path through them was not traced. Routing failed on six met3 spots of the trunks
``clock_repeater_10_net`` and ``clock_repeater_1495_net``, the same class
as run20's step. run22 therefore confirms both causes above; the first
has its fix in commit c3d6a4d, the second none yet.

Not checked
-----------

- run20's route stage did not run its extraction and electrical count
  after ECO round 1 (the session stopped), so whether rounds 2 and 3
  would have run is not known; sign-off's electrical check passed.
- The fix was judged on placement estimates at global routing, not on
  routed wires.

.. figure:: 13-layout.png

   run20's final GDS (``scripts/routed_picture.py``), commit bae8e88.

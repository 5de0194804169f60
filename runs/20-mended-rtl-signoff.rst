run40: the mended RTL through sign-off
======================================

The first finished layout of the RTL with the four design faults of the
design review's rows 36 to 39 mended, and of the routing changes of
record 19 (global-route adjustments, placement padding of the transform's
own gates and ROMs).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - End
   * - run40
     - 99270fd, a clone of main, ``make signoff NUM_CORES=8 ROUTE_CORES=14
       SIGNOFF_RECORD=--record``; floorplan to global routing copied from
       run39's build (itself copied from run38's, record 19), everything
       from the route stage on built in this run
     - ``SIGNOFF OPEN anc (not signed off): 27 passed; open: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record``; the project's own checks FAIL (clock insertion and skew at ss, idle ratio); ``make signoff`` exit status 2

How the build was seeded
------------------------

A whole run (synthesis to sign-off) takes about four hours here, and the
session had six. To save the 34 minutes of synthesis to global routing,
run40's build folder was seeded with run39's folder: synthesis, the kit
copies, the stage hash files and the databases and logs of floorplan,
pdn, place, detail place, clock, repair, shift repair and global routing.
Those came from run38 (commit 3ccd803), and between 3ccd803 and 99270fd
the only stage input that changed is ``flow/route.tcl`` (ab8b7ec), which
the global-routing stage does not read; ab8b7ec..99270fd changed README
and ``runs/`` only. The hash files were checked against the clone's
sources (all equal) and the files dated in stage order, and ``make`` on
``groute.odb`` then had nothing to do. Everything from the route stage
on (detailed routing, antenna rounds, the timing ECO, finishing, GDS,
views, sign-off and the project's own checks) ran in run40. So the
verdict below is of a layout that a fresh clone of 99270fd rebuilds from
committed files, but this run did not rebuild floorplan to global
routing itself; run38's figures for those stages are in record 19
(placement 3,040,295 um2, 49%; clock stage clk_core 3.821 ns and clk_fir
3.451 ns at ss; global routing setup +0.18 ns and hold +0.02 ns after
its repair, 144 hold buffers, 4,994 antenna diodes).

Route stage
-----------

Detailed routing on 14 threads repeated run39's iterations exactly
(44,012 violations after the 0th, 0 at the 21st). Stage times from the
databases' dates:

.. code-block:: text

   18:24  route stage starts (global-routed database)
   19:05  detailed routing done, 0 violations (41 min)
   19:44  four antenna rounds (81, 13, 6, 4 nets) done (39 min)
   20:42  ECO round 1 done: routed again, antenna rounds 11 and 3 nets (57 min)
   21:20  ECO round 2 done, route.odb saved (37 min)
   21:25  finish stage and GDS
   21:46  views written and read back; sign-off and own checks start

``route.log``:

.. code-block:: text

   == routed, extracted
   worst slack max -0.48      worst slack min -0.01      tns max -2.74
   eco round 1: cfg_clk pin 3.634 ns, mean of 105 AXI4-Lite port registers 3.678 ns
   eco round 1: 71 clock leaves over 0.2 ns split
   (repair_timing: 140 hold buffers)
   eco round 1: 514 cells new, resized or moved; 1086 nets routed again
   == routed again, extracted
   worst slack max 0.19       worst slack min -0.09      tns max 0.00
   clock leaves over 0.2 ns: 83 (not split again)
   eco misses: 0 slew or capacitance, 0 SRAM outputs near their limit, setup 0.192 ns, hold -0.092 ns
   eco round 2: remove_late_pads 3 cells out, add_early_pads 133 cells in
   (repair_design 8 resized, 6 buffers; repair_timing: 192 hold buffers)
   eco round 2: 339 cells new, resized or moved; 606 nets routed again
   == round 2, extracted
   worst slack max 0.19       worst slack min 0.03      tns max 0.00
   clock leaves over 0.2 ns: 77 (not split again)
   eco misses: 0 slew or capacitance, 0 SRAM outputs near their limit, setup 0.190 ns, hold 0.034 ns

Before the ECO the worst setup paths ended at ``u_xform/rd_q`` (14
endpoints from -0.48 to 0.00 ns at ss; a probe that read run39's
identical routed database and its extraction, one thread). No SRAM
output was within 3% of its capacitance limit in any round: the corner
change of 3a85290 holds on routed wires.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN anc (not signed off): 27 passed; open: clocks; not applicable:
   lock, frozen, rebuilt, levels, faults, record

Sign-off ran from 21:46 to 23:09; its DRC deck took 4,578 s of that.
All of bench (17 items; the runs took 59 s), coverage (lines 98.75%,
branches 97.53%), mutants (28 of 30, 93.3%; control 18 of 20, 90%; by the
design's own bench alone 83.3% and 90%), gate-level simulation (24),
equivalence, RTL, structure, crossings (11), placement, macros, grid,
routing (0 violations, 0 opens, 0 shorts), antenna, IR (0.0098%,
0.177 mV), power (19.46 mW at tt in the workload, 18.22 mW of it the
SRAMs), DRC (236 KLayout rules), LVS (447,487 instances, 89,761 nets,
196 ports), corners, parasitics, slack, electrical, SDC, constraints and
exceptions passed. Size: 81,585 cells synthesized, 79,117 without
buffers and ties (at most 114,000; 76,000 planned); 95,171 placed cells
in the final database. ``runs/signoff.csv`` is this run's record
(``--record``).

Worst slack from sign-off's timing (``sta.tsv``, worst max and min):

.. code-block:: text

   mode     setup ss   setup tt   setup ff   hold ss   hold tt   hold ff
   func     +0.190     +3.653     +4.208     +0.367    +0.115    +0.034
   shift    +0.217     +5.640     +7.864     +0.367    +0.115    +0.034
   capture  +0.237     +3.653     +4.208     +0.367    +0.115    +0.034

Electrical passed: no slew or capacitance over its limit, SRAM outputs
included (run33 failed on u_fir/u_tap0 dout0[0], 30.67 fF against
27.56 fF). The clocks check is open on its pending row, with more pins
than before:

.. code-block:: text

   fail slew/func/tt_025C_1v80: 229.78 ps (at most 150), u_xform/first_re_q[17]$_DFFE_PP_/CLK; 131 of 21314 pins over

Of the 131 pins (134 with the three SRAM clock pins that the sign-off
does not count, read from sign-off's tt ``sta.tsv``), 127 are on the
transform store's words, as in run33 (33 pins, worst 160 ps), plus
u_xform/first_re_q[17], u_xform/block_cycles and two u_fir lane
registers. The route ECO's first round split 71 leaves over 0.2 ns at ss
(run33: 34); after it 83 leaves were over 0.2 ns, and 77 after round 2,
which does not split again (record 13 says why).

Own checks
----------

``make signoff`` ran the project's own checks beside sign-off; two
failed:

.. code-block:: text

   FAIL  insertion and skew, func_slow
   FAIL  insertion and skew, shift_slow
   FAIL  insertion and skew, capture_slow
   FAIL  idle ratio

Clock insertion and skew at ss (``scripts/clock_report.tcl`` on the
views' SPEF; the script prints only the first reason of a failure, and
the core domain is over both limits):

.. code-block:: text

   mode     corner  domain  registers  min_ns  max_ns  skew_ns
   func     ss      core    18763      3.552   4.197   0.645   over 3.8 ns and over 0.6 ns skew
   func     ss      fir      2228      3.254   3.797   0.543
   func     ss      cfg       302      3.572   3.795   0.223
   shift    ss      core    19065      4.488   5.133   0.645   over 3.8 ns and over 0.6 ns skew
   shift    ss      fir      2228      3.175   3.729   0.554
   func     ff      core    18763      1.331   1.726   0.396
   shift    ff      core    19065      1.664   2.114   0.450
   cfg_clk pin against the 105 AXI4-Lite port registers: -0.044 ns at ss, -0.014 ns at ff

Against run33: clk_core's latest register at ss is 0.163 ns later
(4.197 against 4.034 ns), its earliest 0.005 ns later, so its skew rose
from 0.487 to 0.645 ns; the latest is a transform-store register,
u_xform/u_store/g_word[38].value[26].
clk_cfg now meets 3.8 ns (3.795 ns, run33 3.900) and clk_fir still does
(3.797 ns). Capture reads as func.

Idle ratio:

.. code-block:: text

   run               window ns   cells mW   clock mW  clock %  leakage mW
   test=workload       8035178     1.2472     0.5138     41.2      0.0013
   test=idle            813840     0.1967     0.1219     62.0      0.0013
   idle ratio 15.77% (limit 15%)
   IDLE RATIO FAIL

(the same after a block end). run33 had 14.38% (0.1730 against
1.2031 mW). The largest idle consumers, from sign-off's idle power by
instance: the clock root cells (cfg gate, port buffers, the OCCs' gates
and ORs, a few always-on repeaters) and the always-on registers. The
mend of the reset crossings (4bdfbbe) gave each of
``u_fir_reset_in_core`` and ``u_core_reset_in_fir`` a second
synchronizer, so 8 always-on flip-flops now run in idle where 4 did:
about 3.0 to 3.4 uW each at tt, about 13 uW of the 24 uW by which the
idle figure rose. Their clock pins also load the always-on repeaters
(read from the final database): clock_repeater_2178 (clkbuf_4 on
``clk_core_aon``, 12.5 uW in idle) drives the clk_cfg divider, the core
reset and wake synchronizers, the four ``u_fir_reset_in_core`` flip-flops
and a lockup latch; clock_repeater_2455 and clock_repeater_2179 (clkbuf_4
on ``clk_fir_aon``, 9.4 and 7.4 uW) drive the four
``u_core_reset_in_fir`` flip-flops, the fir reset and wake synchronizers,
the fir valid and capture gates and a lockup latch. How much of those
repeaters' power the new loads add, and the rest of the rise, was not
traced: no idle figure by instance of run33 is at hand to compare.

Other checks and views
----------------------

Own checks that passed: OCC simulation, four-state, gating, RAM-init,
block pipeline (35) and ``make signoff`` status (5) tests, scan shift
through all 8 chains on the final netlist (2,661 to 2,662 flops each),
17 chain checks, floorplan and pin checks. ``make views`` wrote and read
back every view. Mean clock arrival at the port registers from the
views' parasitics (``flow/arrival.tcl``, func): clk_fir 3.397, 1.899 and
1.286 ns at ss, tt and ff (capture 3.392, 1.896, 1.284); clk_cfg 3.479,
1.872 and 1.237 ns.

Picture
-------

``make picture`` on run40's final GDS: runs/20-layout.png.

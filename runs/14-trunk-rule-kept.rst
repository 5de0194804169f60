run23: the trunks' rule kept through routing, and early-leaf balancing
=====================================================================

This session ran the flow once from a fresh clone, with the trunks'
double-width rule kept in every detailed routing, save and extraction
(commit 931cda2), and the route ECO splitting leaves in its first round
only (commit c3d6a4d, never run before). Beside the run it wrote the ECO's
balancing from below for the core skew (commit a6aeff0), judged on a
probe and not yet through a run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - End
   * - run23
     - 931cda2, a fresh clone, ``make signoff NUM_CORES=8 ROUTE_CORES=14
       SIGNOFF_RECORD=--record``, build folder empty at the start
     - see below

The trunks' rule
----------------

Since commit 3a245ae the route stage took the double-width rule off the
routed trunks for good, because the antenna repair's incremental global
routing failed with it (GRT-0273, then GRT-0183, runs record 10). A routed
wire takes its width from its net's rule, so the final layout drew the
trunks at 0.3 um with the rule's 0.3 um end extensions, and steps under
0.6 um deep failed m3.2 (runs record 13). Commit 931cda2 takes the rule off
only around each incremental global routing (the antenna repair's and the
ECO's) and puts it back on the 21 trunk nets before every detailed
routing, save and extraction.

Two trials from exp22's ``drouted.odb`` in a new session (4 threads)
judged the antenna round before the run reached it:

.. list-table::
   :header-rows: 1

   * - Trial
     - Global routing of the antenna repair
     - Detailed routing after it
   * - rule toggled (as committed)
     - 596 diodes, no error
     - DRT-1231 twice (reset pins, handled by route_again), then 6,378 to
       3,011 violations, unchanged from the 5th to the 64th iteration
       (1,300 met spacing, 1,709 shorts; 1,385 on trunk nets, among them
       self-spacing at every met3 jog of ``clock_repeater_4_net``)
   * - rule off for good (as before)
     - 596 diodes, no error
     - DRT-1231 once, then 4,571 to 1,783 violations, unchanged to the
       64th iteration (275 met spacing, 1,506 shorts; 371 on trunk nets)

Both trials stall, so a new session on a routed database is no model of
the stage (the route stage's own notes say so since runs/06); the toggle
added about a thousand trunk violations there. ``drt::check_drc`` in a new
session on the same ``drouted.odb`` with the rule on read no marker around
those jogs, so the markers come from routing again, not from reading the
wires. In run23, where detailed routing keeps its state in one session,
every routing after a toggle converged (below).

run23
-----

Synthesis to global routing repeated exp22's to the byte (the same
``groute.odb`` hash; global routing without overflow, setup +0.14 ns and
hold +0.08 ns after repair). Detailed routing on 14 threads took 1 h 41 min
to 0 violations (``drouted.odb`` at 00:59). The antenna rounds found 80,
15, 4, 2 and 1 nets, as in exp22, and each routing after the rule went back
on converged (``route.log``):

.. code-block:: text

   antenna round 1: 80 nets   8203 1724 1314 165 28 2 2 0
   antenna round 2: 15 nets   1720 239 108 0
   antenna round 3: 4 nets    430 49 34 4 0
   == routed, extracted
   worst slack max -0.40      worst slack min 0.03      tns max -0.78
   eco round 1: 1 clkbuf_2 in front of the cfg_clk port buffer
   eco round 1: 38 clock leaves over 0.2 ns split
   remove_late_pads clk_core: earliest 3.811 ns, latest 4.398 ns by the removed cells' delays
   [INFO RSZ-0032] Inserted 185 hold buffers.
   eco round 1: 476 cells new, resized or moved; 1106 nets routed again
   == routed again, extracted
   worst slack max 0.21       worst slack min 0.03
   clock leaves over 0.2 ns: 40 (not split again)
   electrical misses after round 1: 1          (u_fir/u_tap0/u_ram/dout0[0], 0.03 pF)
   eco round 2: 0 clock leaves over 0.2 ns split
   [INFO RSZ-0032] Inserted 63 hold buffers.
   eco round 2: 81 cells new, resized or moved; 174 nets routed again
   == round 2, extracted
   worst slack max 0.21       worst slack min 0.08
   electrical misses after round 2: 0

The second round ran for one SRAM output at its capacitance limit, split
no leaf and took hold from +0.03 to +0.08 ns, so rounds 2 and 3 no longer
pile splits on the parents as in run22. The route stage ended at 02:24.

Sign-off
--------

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  slack        63 of 63 items passed
   PASS  electrical   28 of 28 items passed
   OPEN  clocks       18 of 21 items passed
         fail slew/func/tt_025C_1v80: 192.97 ps (at most 150), u_xform/u_store/g_word[33].value[15]$_DFF_P_/CLK; 78 of 21304 pins over
   SIGNOFF OPEN anc (not signed off): 27 passed; open: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

No check failed. Antenna, LVS, gate-level simulation, equivalence,
crossings, power and IR drop passed, and the record check wrote 18 figures
to runs/signoff.csv (renewed from this run). The one open item is the
clock-pin slew, in signoff/pending. The own checks: the tests, scan shift
through all 8 chains on the final netlist, the chain check (17 items) and
the floorplan check passed. Insertion failed at ss in every mode, and the
idle ratio failed. Both stand in signoff/pending.

.. list-table:: run23 against run20 (runs record 13), at ss unless named
   :header-rows: 1

   * - Figure
     - run20
     - run23
   * - Insertion, func and capture: core, fir, cfg (ns)
     - 4.371, 3.884, 4.044
     - 4.409, 3.918, 4.080
   * - Insertion, shift: core, fir (ns)
     - 5.425, 3.905
     - 5.432, 3.945
   * - Insertion at ff, most (ns)
     - 2.078 (shift), 1.637 (func)
     - 2.079 (shift), 1.658 (func)
   * - Skew, func: core, fir, cfg (ns)
     - 0.617, 0.480, 0.114
     - 0.598, 0.486, 0.099
   * - Skew at ff: core, fir, cfg (ns)
     - 0.265, 0.241, 0.054
     - 0.264, 0.246, 0.060
   * - cfg_clk against its port registers (ns), ss and ff
     - -0.046, +0.021
     - -0.081, +0.006
   * - Register clock pins over 150 ps at tt, worst
     - 90, 179 ps
     - 78, 193 ps
   * - Port skew, most (ns)
     - 0.447
     - 0.492 (clk_cfg, limit 0.714)
   * - Setup, func and capture, ss, tt, ff (ns)
     - -0.139, +3.614, +4.140
     - +0.207, +3.622, +4.141
   * - Setup, shift, ss, tt, ff (ns)
     - +0.005, +5.451, +7.768
     - +0.388, +5.824, +8.108
   * - Hold, every mode, ss, tt, ff (ns)
     - +0.368, +0.099, +0.012
     - +0.484, +0.176, +0.076
   * - Slew and capacitance misses
     - 0
     - 0
   * - Routing and DRC
     - 1 met3 spacing, 2 m3.2
     - clean
   * - Workload power, tt (mW)
     - 19.47, 18.22 of it the SRAMs
     - 19.47, 18.22 of it the SRAMs (*estimate*)
   * - Idle ratio (idle, workload, standard cells, tt)
     - 18.95% (0.2375, 1.2532 mW)
     - 18.66% (0.2333, 1.2501 mW), the same after a block end
   * - Cells placed, cell area (um2)
     - 93,160, 1,073,889
     - 92,999, 1,074,013

The root gate's enable (commit 49f324a) and the single round of leaf
splits (commit c3d6a4d) together give the setup and hold margins above.
With the rule kept, the trunks are 0.6 um wide in the extraction for the
first time since run15. The core domain came out 0.04 ns later than
run20's, and its skew 0.598 ns, 2 ps inside the limit. The latest core
register and the worst clock pin are in the transform store's word gates,
as before.

Early-leaf balancing (commit a6aeff0, not in run23)
---------------------------------------------------

The core domain's latest registers have no balancing cell above them, so
removing cells cannot bring its skew down further. Commit a6aeff0 closes
the spread from below. While a domain spreads over 0.5 ns at ss, the
earliest register's leaf driver or unit gate gets a clkbuf_2 on its clock
input, provided no register below it becomes later than the domain's
latest. Arrivals are now read before the leaf splits, whose new nets have
no parasitics and would read early. On exp22's routed database and
extraction (a probe in a scratch folder, the ECO round's code up to the
splits):

.. code-block:: text

   remove_late_pads clk_core: earliest 3.816 ns, latest 4.409 ns by the removed cells' delays
   add_early_pads clk_core: earliest 3.909 ns, latest 4.409 ns by the added cells' delays
   add_early_pads: 61 cells in, each ahead of a ten-register leaf of the transform
   eco round 1: 38 clock leaves over 0.2 ns split        (200 nets to route again)

These are the timer's figures before the changed nets are routed again.
No run has had the change.

Not checked
-----------

- The trials of the trunk rule ran in a new session, which is known to
  differ from the stage (DRT-1231 and stalled routing). Only run23 judged
  the change in the stage itself.
- run23 predates the test-bench refactoring merged this session (commits
  50fe6da to 73f3173), which changes no design file. CI ran it on
  a6aeff0.
- Skew passes by 2 ps. The margin the early-leaf balancing aims for is
  judged on a probe only.

.. figure:: 14-layout.png

   run23's final GDS (commit 931cda2).

Route ECO, clock leaves and a stop in the antenna repair
=========================================================

This session made four runs of ``make signoff NUM_CORES=6
SIGNOFF_RECORD=--record`` with build/ an empty folder under /var/cache at
first. The later runs reuse the first run's stages where their sources'
content is the same (the Makefile rebuilds a stage when the hash of a
source changes), so each names the stage it started from:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Started from
     - ROUTE_CORES
     - End
   * - run12
     - 8e00762 (the head after record 09)
     - an empty folder
     - 8
     - stopped in the route stage after 1 h 27 min: GRT-0183 in the antenna repair
   * - run13
     - 8ed6074 (route ECO)
     - run12's global route
     - 7
     - stopped by hand at 21:25, its detailed routing repeating run12's
       violation counts iteration for iteration at 7 threads, so that the
       same stop was due within minutes
   * - run14
     - 525c58b (the clock-leaf fix, route ECO and the antenna fix; its tree
       equals that of commit f1d1bb4 on main, to which the commits were
       reordered after the run started)
     - run12's detailed placement
     - 8
     - stopped by hand at 23:58 in detailed routing (43 iterations, 6
       violations left, 14 minutes an iteration), to give run15 the cores
       before the session's end; no routed result
   * - run15
     - 3a245ae (route ECO and the antenna fix, run12's clock tree)
     - run12's global route
     - 8
     - GDS, views and sign-off (below)

Synthesis to global routing took about 16 minutes in run12.

The antenna repair's stop (run12)
---------------------------------

Detailed routing ended with 0 violations after 1 h 25 min. The antenna
check then found 88 nets (98 pins), ``repair_antennas -ratio_margin 30``
inserted 621 diodes, and its incremental global routing stopped:

.. code-block:: text

   [INFO GRT-0015] Inserted 621 diodes.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_repeater_2136_net
   [ERROR GRT-0183] Net u_fir/u_tap2/net1210: heap underflow during 3D maze routing.
   Error: route.tcl, 47 GRT-0183

Record 09's run, with the same stage script, had not met it; the two runs
differ in the balancing chains of the always-on port registers. The stop
follows the router dropping the double-width rule from a congested trunk.
``signoff help closing`` reports GRT-0183 on a clock net going away once the
tree's non-default rules were taken off. The route stage now takes the
rule off the 21 routed trunk nets before the antenna repair (they are
routed already; nets routed again later take the default rule) and saves
the detailed route as ``drouted.odb`` first, so that a stop later in the
stage does not lose the routing. Whether the rule was the cause is read
from run15, which repeats run12's detailed routing: with the rule taken off, the same 88 nets got the same 621 diodes
and the stage went on (three antenna rounds: 88, 14 and 4 nets, then
none).

The route ECO (commit 8ed6074)
------------------------------

Record 09's electrical misses came from the ECO's own repair. Nets that
repair_design splits have no parasitics until they are routed and
extracted (EST-0027), so it sized their wire buffers by pin loads and chose
clkbuf_1 for runs of 200 to 300 um. The ECO round is now a procedure:

- repair_design runs with buf_1, clkbuf_1, buf_2 and clkbuf_2 kept out;
- SRAM output pins over their capacitance limit in the timer's violator
  report (repair does not mend a macro's pin) get their one load moved
  beside the pin, the rule of the detailed placement (now
  ``flow/sram_loads.tcl``, shared by both stages);
- after routing again, the stage saves, extracts both corners, and if any
  slew or capacitance pin is still over its limit runs a second round on
  the extracted wires and saves again.

Before the runs the round was tried on run12's global-routed database with
the routing replaced by stubs and global-route parasitics (a scratch
script, not committed): 14 electrical misses before, 2 after; 33 buffers,
12 resized, 10 hold buffers, 170 cells changed, 362 nets to route again.
The first version of the SRAM rule moved every load over 50 um away: 39
loads on that database, 25 of them repeaters and 14 registers, nearly all
within their limits, which is why the ECO now looks only at pins that the
timer reports. The violator reader found three SRAM pins at the global
route (u_hist ``dout1[1]`` and ``dout1[31]``, u_tap0 ``dout0[0]``), and with
the capacitance limit set to 0.01 pF on the whole design it reported 64
pins, and the move took the two it was given: the reader is seen to
report a bad input.

Clock-pin slew, read
--------------------

Sign-off counted 394 register clock pins over 150 ps at tt in record 09.
On run12's global-routed database with the typical library and
global-route parasitics (scratch script), 355 of 21,312 were over, and
288 of them hung on 16 clkbuf_16 leaves of 17 to 22 registers: trees
without four-way splits (depth 0), whose only chain stage was made a
buffer for polarity and so drove the registers itself, about 0.15 pF for
0.16 ns at its pin (the typical Liberty gives clkbuf_16 0.123 ns at
0.105 pF). The rest: the always-on clkbuf_2 beside each OCC's OR (13
pins), the cfg gate's own near loads (2), and clkinv_16 leaves whose input
slew was already 0.14 to 0.17 ns or that spread over 360 x 620 um.

Two changes were tried at the clock stage and global route (scratch
clones, 4 threads):

.. code-block:: text

   trial                                  repeaters  latest core/fir at the clock stage   pins over 150 ps at tt
   run12 (as committed)                     2,138    4.115 / 3.674 ns                      355
   1: leaf repeaters at their own            2,594    4.879 / 4.132 ns                      332
      centroid, leaves split over 250 um
   2: depth-0 trees keep an inverter on      2,178    4.111 / 3.674 ns                       58
      the registers (one more clkinv_16)

Trial 1 lengthened the nets above the leaves and added 0.76 ns of
insertion for 23 pins; it was dropped. Trial 2 is commit f1d1bb4 (run14).

Results
-------

Route stage of run15 (commit 3a245ae): 2 h 56 min, 21:28 to 00:24.

.. code-block:: text

   detailed routing:     0 violations at 22:56 (1 h 28 min), saved as drouted.odb
   double-width rule:    taken off 21 routed trunk nets
   antenna rounds:       88, 14 and 4 nets (621 diodes in the first), then 0; saved as routed.odb 23:34
   routed, extracted:    max -0.25, min +0.01, TNS -0.70; slew misses up to 1.72 ns
                         (flop outputs with antenna diodes on their nets, an SRAM address pin)
   ECO round 1:          212 slew and 50 capacitance nets at the 20% margin, 152 resized, 61 buffers;
                         109 hold endpoints, 9 hold buffers; u_hist dout1[1] over its limit,
                         its load moved beside the pin; 454 cells changed, 1,019 nets routed again;
                         antenna rounds 14, 3, then 0
   routed again:         max +0.21, min 0.00, TNS 0; 1 miss: u_hist dout1[1] at its 0.03 pF limit
   ECO round 2:          14 slew and 9 capacitance nets at the margin, 5 resized, 6 buffers;
                         5 hold buffers (RSZ-0064: not every hold check within the 0.08 ns margin);
                         65 cells changed, 104 nets routed again
   second round:         max +0.21, min +0.01, TNS 0; 0 slew and 0 capacitance misses

The flow's last report is the flow's own constraints with the kit's
maximum and minimum extraction; sign-off's figures follow.

Sign-off of run15 (``make signoff``, started 00:36):

.. code-block:: text

   PASS  design size bench structure crossings antenna coverage equiv placement grid gatesim
         power parasitics slack corners macros exceptions constrained sdc ir mutants rtl
         routing lvs drc (drc 3 of 3, 2,380 s)
   FAIL  electrical   28 of 30 items passed   (only the two pending rows, which nothing fails)
   OPEN  clocks       18 of 21 items passed   (register clock-pin slew at tt, func, shift, capture)
   SIGNOFF FAIL anc (not signed off): 26 passed; failed: electrical; open: clocks;
         not applicable: lock, frozen, rebuilt, levels, faults, record

   own checks: OCC 103, four-state 9, gating 32, RAM-init 37 passed; scan shift 8 chains passed;
               chains 17 passed; floorplan passed; insertion and skew FAIL (ss, below);
               idle ratio FAIL: 0.224 against 1.2365 mW, 18.12% (idle), 18.11% (after a block end)

Slack held in every mode and corner (worst slack over all of sign-off's
timed paths, ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - setup ss
     - hold ss
     - setup tt
     - hold tt
     - setup ff
     - hold ff
   * - func and capture
     - +0.210
     - +0.428
     - +3.636
     - +0.173
     - +4.160
     - +0.082
   * - shift
     - +0.352
     - +0.428
     - +5.686
     - +0.173
     - +7.916
     - +0.082

Electrical failed only on its two pending rows, which no pin fails any
more ("nothing fails under the pending row ... remove the row"); the rows
are removed (the verdict with them removed was not run again before the
session's end). Routing passes again (record 09's 2,329 met3 min-area
shapes are gone with the extraction after the save), as do DRC and LVS.
``--record`` left runs/signoff.csv unchanged in the clone; it still holds
record 09's figures. Clocks is open on the register clock-pin slew alone (404 of
21,304 pins over 150 ps at tt, worst 323.79 ps at u_xform/measuring); port
skew passes again with the always-on balancing restored.

Clock trees (own clock report, routed, extracted, from the pin):

.. code-block:: text

   func     ss_100C_1v60   core       18759     3.734     4.525     0.791  fail (insertion over 3.8 ns)
   func     ss_100C_1v60   fir         2228     3.447     3.905     0.458  fail (insertion over 3.8 ns)
   func     ss_100C_1v60   cfg          298     3.864     4.074     0.211  fail (insertion over 3.8 ns)
   shift    ss_100C_1v60   core       19057     4.919     5.711     0.791  fail (insertion over 3.8 ns)
   shift    ss_100C_1v60   fir         2228     3.471     3.928     0.458  fail (insertion over 3.8 ns)
   func     ff_n40C_1v95   core       18759     1.343     1.690     0.347  pass
   func     ff_n40C_1v95   fir         2228     1.208     1.435     0.227  pass
   func     ff_n40C_1v95   cfg          298     1.368     1.432     0.065  pass
   func     ss_100C_1v60   cfg_clk pin 3.784 ns, mean of 105 AXI4-Lite port registers (clk_cfg) 4.041 ns, difference -0.258 ns  fail (over 0.25 ns)

The cfg_clk offset, -0.068 ns in record 09 without the always-on
balancing, is now 8 ps over its 0.25 ns; the cause was not read.

Open
----

- The head's clock-leaf fix has had no full run (run14 was stopped).
- Clock insertion and core skew, register clock-pin slew, the cfg_clk
  offset and the idle ratio miss their targets (README, Open).
- The route stage took 2 h 56 min, over half of it in the antenna rounds
  and ECO rounds after detailed routing (each round of detailed routing
  on the touched nets about 7 minutes); ``drouted.odb`` is saved for a
  restart but the stage has no entry point that starts from it.
- run13 and run14 were stopped by hand; their partial logs were not kept.

The routed layout of run15 (final GDS, ``scripts/routed_picture.py``):

.. image:: 10-layout.png

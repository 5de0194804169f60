Clock-pin slew and the cfg_clk offset on extracted wires
=========================================================

This session read the misses that record 10's run15 (commit 3a245ae) left
beside the ones that stand in signoff/pending with three attempts: the
register clock-pin slew at tt, which is the only item of sign-off's clocks
check that failed, and the cfg_clk offset against the AXI4-Lite port
registers (the project's clock report). It made two full runs of ``make
signoff`` in fresh clones with build/ an empty folder under /var/cache:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - NUM_CORES, ROUTE_CORES
     - End
   * - run16
     - 56b7394 (the head after record 10 with the cfg_clk alignment in the
       route ECO; the clone started at 677846b and took 56b7394 before its
       clock stage; the stages before it have the same sources in both)
     - 6, 8
     - stopped by hand at 04:44 in detailed routing (iteration 22, 2
       violations left) to give run17 and a CI run the cores; no routed
       result
   * - run17
     - aa45462 (run16's flow with the clock-pin slew fixes below; the clone
       started at a085229 and took aa45462, which changes the route stage
       only, before its global routing ended)
     - 8, 14
     - stopped by hand at 06:10 in the route stage's first ECO round, its
       incremental global routing 91 minutes in (below); no sign-off

run16 was set to the lowest priority (nice 19) once run17 started, so that
run17 had the cores; run16 went on in the cycles that run17 left.

The cfg_clk offset
------------------

The clock stage brings the ``cfg_clk`` pin's edge to the mean clock
arrival at the 105 AXI4-Lite port registers with delay cells in front of
the pin's buffer, on placement estimates. In run15 the clock stage read
3.724 ns at the pin against 3.787 ns at the registers (``cts.log``), 0.063
ns apart; routed and extracted, the clock report read 3.784 against 4.041
ns, -0.258 ns, over the 0.25 ns limit. The registers' tree grew 0.254 ns
from the estimate to the extracted wires and the pin's path 0.060 ns.

The route stage's ECO now measures the offset again in each round on the
extracted wires and puts clkbuf_2 delay, 0.22 ns each at ss as in the
clock stage, in front of the port buffer (commit 56b7394). The flow's
constraints clock those registers from scan_clk through the OCC as well,
so the measurement takes clk_cfg's arrivals only. On run15's routed
database with its round-2 extraction it read 3.784 and 4.041 ns, the clock
report's figures, and would have put one clkbuf_2 there.

Register clock-pin slew
-----------------------

Sign-off judges the slew at every register clock pin at tt against 150 ps.
``scripts/clock_leaves.tcl`` (new) lists each net that drives register
clock pins with its driver, pin count, reach, span and worst pin slew. A
scratch script with the same timing setup that counted pins rather than
nets (not committed) found 404 register pins over 150 ps on run15's final
database with its typical extraction (``anc_typical.spef``), sign-off's
count.

Placement estimates on the global-routed database against the routed
wires, run15, clkinv_16 leaves by reach (the furthest sink from the
driver), worst pin slew at tt:

.. code-block:: text

   reach (um)  leaves  estimate max  routed max  routed/estimate median  p90   max   over 150 routed
   0-99          862       80 ps        82 ps          0.99              1.03  1.09        0
   100-199       410      110          127             1.02              1.10  1.32        0
   200-299       107      126          140             1.09              1.17  1.35        0
   300-399       113      138          177             1.11              1.21  1.50        6
   400-499        59      152          203             1.11              1.24  1.33       12
   500-599         5      120          156             1.15              1.30  1.30        1
   600-699         4      259          318             1.23              1.31  1.31        4
   700 and over    5      200          324             1.11              1.62  1.62        2

Leaves that reach over 300 um read 10 to 30% more once routed, so a leaf
that the global route puts at 120 ps can fail. At ss the same pins read
1.40 to 1.78 times their tt slew (397 leaves over 80 ps at tt, median
1.51).

run16's global-routed database (commit 56b7394, the clock-leaf fix of
commit f1d1bb4 in place) had 71 register clock pins over 150 ps at tt on
placement estimates, on eight drivers:

.. code-block:: text

   driver                       cell       pins  reach   span  worst   input
   clock_repeater_1103          clkinv_16   21    695 um  920   259 ps  146 ps
   clock_repeater_1847          clkinv_16   10    981    1043   200     157
   u_clkrst/u_cfg_gate/u_icg    sdlclkp_4    7    160     208   190     -       the cfg gate's near loads
   clock_repeater_70            clkinv_16    7    940      91   189     180     core side of the crossings
   clock_repeater_71            clkinv_16    7    783    1179   181     180     core side of the crossings
   clock_repeater_1017          clkinv_16   20    673      93   163     126
   clock_repeater_2178          clkbuf_2     8     36      51   163      52     always-on loads, fir OCC
   clock_repeater_2177          clkbuf_2     7     44      50   154      77     always-on loads, core OCC

Over all 1,613 clkinv_16 leaves the estimated slew fitted 0.083 ps per um
of reach and span, 1.67 ps per pin and 0.17 of the input slew, within 6 ps
(standard deviation).

Trials at the clock stage, each built from run16's placed database and
judged by the latest insertion at the clock stage (ss, placement
estimates, the second balancing pass in ``cts.log``) and, where carried
on, by the leaves at global routing:

.. list-table::
   :header-rows: 1

   * - Trial
     - Latest insertion, core / fir
     - Leaves at global routing, tt
   * - run16 (commit 56b7394)
     - 4.111 / 3.674 ns
     - 8 drivers over 150 ps, worst 259 ps
   * - leaves split in halves until the wire to their registers' centroid,
       the registers' span and 20 um a pin come to 850 um, and moved to
       within 300 um of that centroid
     - 4.424 / 3.977
     - worst 145 ps, 88 leaves over 110 ps; leaf input slew up to 315 ps
   * - split only
     - 4.312 / 3.903
     - not routed
   * - moved only
     - 4.103 / 3.735
     - worst 212 ps, 4 leaves over 150 ps, 104 over 110 ps
   * - clkbuf_16 leaves, moved
     - 4.383 / 4.030
     - not routed
   * - clkbuf_16 in trunks and leaves, moved
     - 4.383 / 4.207
     - not routed
   * - split at 1,400 um, moved
     - 4.313 / 4.041
     - not routed
   * - always-on loads on a clkbuf_4, the cfg gate's registers on a
       clkbuf_2 (commit a085229, run17's tree)
     - 4.110 / 3.673
     - 5 leaves over 150 ps (worst 259 ps), 49 over 120 ps; none of the
       always-on or cfg gate pins over

A split leaf costs its parent net more than its wire: a clkinv_16 input
is 37.7 fF (clkbuf_16: 7.4 fF), and each branch repeater already drives
four of them. The splits raised the leaves' input slew, the parents'
delay, and through the balancing every tree's latest insertion by 0.2 to
0.3 ns; clkbuf_16 leaves cost their second stage. So the clock stage keeps
its leaves, and only the always-on loads beside each OCC (clkbuf_4 in place
of clkbuf_2) and the cfg gate's registers (a clkbuf_2 beside the gate)
changed there.

The split moved to the route stage's ECO (commit a085229), where the
extracted wires show which leaves fail: each round lists the clock
repeaters that drive a register clock pin over 0.2 ns at ss (at most 143
ps at tt by the ratio above), gives each a copy on the same input net that
takes the half of its registers beyond the median along the longer side,
placed at the old leaf or 300 um short of those registers' centroid (from
commit 1f41509 on, the original moves the same way toward the half it
keeps), and routes the changed nets again. The rounds go on while slew, capacitance or
clock-leaf misses remain, up to three. On run15's routed database the rule
picked 97 leaves; after the split, detailed placement moved cells at most
101 um, and on placement estimates 8 leaves were left over (they are
routed and extracted in the run; the estimate is not the routed figure).

Clock skew, read on run15
-------------------------

The core domain's 18,759 registers arrived between 3.734 and 4.525 ns at
ss (routed, extracted). 1,060 arrived before 3.925 ns, and 1,672 after 4.3
ns. The earliest are the transform's unit gate (639 registers, 3.734 to
4.164 ns: its own tree spreads 0.43 ns), the latest the transform store's
word gates (40 registers each; the 15 latest words 4.32 to 4.53 ns),
whose registers lie across the store: word 15's latest register stood
425 um from its leaf repeater. The balancing works per gate on the latest register of each gate and cannot
take up a spread inside one gate's tree. Every register after 4.3 ns sat
behind a clkbuf_2 that the clock stage's balancing had put there on its
estimates; taking such cells out again on the extracted wires is the
change of commit bea0328 (below).

run17
-----

Synthesis to global routing took 15 minutes (the clone at 02:39, the
global-routed database at 02:54). Global routing: no overflow, worst
setup +0.23 ns and hold +0.05 ns (``groute.log``; run16 had +0.24 and
+0.07 on its tree). Detailed routing on 14 threads took 1 h 18 min to 0
violations (``drouted.odb`` at 04:13), and the antenna rounds found 91, 16
and 4 nets. Routed and extracted, before the ECO: setup -0.43 ns at ss
(TNS -1.85 ns), hold +0.03 ns (run15: -0.25, -0.70 and +0.01 ns), with the
slew misses on SRAM address inputs and antenna diodes that the ECO's
design repair mends as in run15.

ECO round 1 (``route.log``):

.. code-block:: text

   eco round 1: cfg_clk pin 3.792 ns, mean of 104 AXI4-Lite port registers 4.019 ns
   eco round 1: 1 clkbuf_2 in front of the cfg_clk port buffer
   eco round 1: 80 clock leaves over 0.2 ns split: clock_repeater_71_net clock_repeater_72_net (...)
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 121 hold buffers.
   eco round 1: 1386 cells new, resized or moved; 2561 nets routed again

The setup repair ended at +0.241 ns on the timer (its margin 0.15 ns).
Run15's first round changed 454 cells and routed 1,019 nets again, and
the whole round took 33 minutes. In run17 the round's incremental global
routing (``global_route -end_incremental``) was still running at 05:34,
55 minutes after the round began, on one thread and with no output; a
stack read with gdb showed it in ``FastRouteCore::mazeRouteMSMD`` under
``GlobalRouter::endIncremental``. It was in the same place at 06:10, 91
minutes after the round's detailed placement (04:39), and the run was
stopped then so that the session could land.

Why the incremental global routing took so long was not read: the
router wrote nothing while it ran. What differs from run15's rounds is
the clock nets: the 80 split leaves, their copies and their parent nets,
about 240 nets that route on met3 and met4 only, where the trunks run.
The split therefore moved ahead of routing (commit f471272): the repair
stage after the tree splits, on placement estimates, every leaf whose
register clock pins read over 0.16 ns at ss (0.2 ns against the routed
ratio of up to 1.3 above), before its repairs, and the route ECO splits
what is still over 0.2 ns on the extracted wires. A first try in the
global route stage stopped with EST-0104 (inconsistent parasitics state)
in the repair after the global route, having estimated from placement in
the same session. Judged at global routing from run16's placement (scratch
folder, 8 threads), the repair stage split 89 leaves:

.. code-block:: text

   register clock pins at tt, placement estimates on the global-routed database
                          leaves over 150 ps  over 130  over 120  over 110  over 100   worst
   commit a085229 tree           5                -        49        -        164      259 ps
   with the split                6               14        31       90        176      194 ps

   latest insertion and skew at ss on the same estimates (clock report groups)
                              core                fir                 cfg
   run16 (commit 56b7394)     3.606-4.209 (0.603) 3.363-3.661 (0.298) 3.842-3.958 (0.116)
   with the split             3.621-4.301 (0.680) 3.363-3.790 (0.427) 3.869-3.984 (0.114)

   global route: no overflow; after repair setup +0.12 ns, hold +0.09 ns

The leaves that stayed over reached 560 to 970 um from their branch point
(the split copy moved toward its registers, the original stayed), and the
split loads their parents with one more clkinv_16 input, so that their
input slew rose to 270 to 320 ps. Commit 1f41509 moves the original too,
to within 300 um of the registers it keeps:

.. code-block:: text

                              over 150 ps  over 130  over 120  over 110  over 100   worst
   split, original in place        6          14        31        90       176      194 ps
   split, both moved               3          10        22        83       169      186 ps

                              core                fir                 cfg
   split, both moved          3.620-4.280 (0.660) 3.352-3.779 (0.427) 3.822-3.939 (0.117)

   global route: no overflow; after repair setup +0.13 ns, hold +0.09 ns

The three leaves left over 150 ps drive 3 to 10 registers spread over 774
to 1,144 um, with an input slew of 182 to 316 ps. The route ECO takes what
remains on the extracted wires; none of this has been through a full run.

What the head adds that no run has had
--------------------------------------

Commit bea0328 takes balancing cells out again in each ECO round where
the extracted wires show them ahead of the latest registers of clk_core
or clk_fir (the clock stage marks its balancing cells with the property
``clock_pad``). A cell goes out while no register below it, earlier by the
cell's delay, becomes earlier than the domain's earliest register; port
registers, the clock unit's own registers and registers on always-on
nets keep theirs. On run15's routed database with its last extraction
(commit 3a245ae's tree, the cells marked by their numbers), twelve
clkbuf_2 came out, 0.23 to 0.39 ns each over 72 to 240 registers, the
transform store's word gates first, and the timer read the core domain at
3.734 to 4.275 ns at ss (skew 0.541 ns) against 3.734 to 4.525 ns (0.791)
before; the fir domain's latest register has no balancing cell above it
and stayed at 3.905 ns. Those figures are before the changed nets are
routed again and extracted. The clock stage with the marking balanced
run16's placement as before (4.110 / 3.673 ns) and marked 99 cells.

Clock tree trial on the placed netlist
======================================

``make cts`` runs ``clock_tree_synthesis`` (clkbuf_16 root, clkbuf_4/8/16,
sink clustering, double-width rule on the trunks) on the detailed-placed
database, and ``scripts/clock_report.tcl`` measures, for every register, the
arrival of its active edge from the block's clock pin through the OCC and
the root gate, with parasitics estimated from placement at
ss_100C_1v60. Limits are 3.8 ns insertion and 0.6 ns skew per domain.

Trial 1 (commit 42d3f4f). The tree's own latency report:

.. code-block:: text

   Clock clk_core   3.37 network latency u_nlms/u_wim/dout0[24]$_DFFE_PP_/CLK
                   11.92 network latency u_clkrst/u_fir_reset_in_core/u_sync/stage1$_DFF_PN0_/CLK
   Clock clk_fir    3.29 network latency u_fir/u_tap3/dout0[18]$_DFFE_PP_/CLK
                   13.80 network latency u_fir/capture_ch[0]$_DFF_P_/CLK

The expanded clock paths showed three causes. The OCC's functional gate was
the kit's smallest (dlclkp_1) and took 1.4 to 1.6 ns into a 0.1 pF wire. The
OCCs and root gates were not beside their pins: an inclusive region without
a group is ignored by the placer, and the clk_fir OCC stood 1 mm into the
die. The tree builder then padded the always-on registers with 28 to 37
clkbuf_16 in series to balance them against the slow main tree.

Changes (commit d721161): every clock gate is upsized to drive strength 4,
the clkrst cells are moved beside their pins after global placement (a
placer region with a group made global placement diverge, GPL-0304), and
they are locked while the tree is built, because the tree builder moved the
OCC's OR gate and the root gates up to 1 mm toward their sinks.

.. list-table:: func, ss_100C_1v60, ns
   :header-rows: 1

   * - Trial
     - clk_core min / max / skew
     - clk_fir min / max / skew
     - clk_cfg min / max / skew
   * - 2, gates upsized, roots moved
     - 6.168 / 7.221 / 1.053
     - 6.318 / 8.758 / 2.439
     - 14.065 / 14.437 / 0.372
   * - 3, roots also locked during the tree
     - 6.601 / 7.821 / 1.220
     - 6.485 / 8.774 / 2.290
     - 13.462 / 13.957 / 0.495

Both trees miss the 3.8 ns cap by about a factor of two, and clk_fir's skew
is four times the limit. A clk_core path from pin to a filterbank register
now has 13 stages: port net 0.5 ns (two tree buffers on a net with two
sinks), OCC gate and OR 1.2 ns, always-on net 0.7 ns, root gate 0.6 ns, four
levels on the root net of 114 gate pins 2.0 ns, the unit gate 0.5 ns and
three levels below it 1.4 ns. The clock structure is being reworked (no
tree on the port, OCC and always-on nets, fewer and longer trunk levels,
unit gates near the trunk taps); shift mode and the fast corner were not
measured in these trials because the report stopped at the first mode.

Clock tree rework: own trunks, gates at the root, balancing
===========================================================

The tree builder's trees of record 03 missed the insertion cap by a factor of
two. The clock stage (``flow/cts.tcl`` with ``flow/clock_tree.tcl``) now
builds the trees itself, and the clock report gives clock nets the trunk
wire RC (``estimate_parasitics -placement`` had used the met1 signal RC for
every clock net, in record 03 too). Figures are the report's own min / max /
skew in ns from the block pin, parasitics estimated from placement.

.. list-table:: func, ss_100C_1v60, 27 iterations on the 17:41 placement
   :header-rows: 1

   * - Step
     - clk_core
     - clk_fir
     - clk_cfg
     - shift max (core, fir)
   * - record 03 trial, re-measured
     - max 9.25
     - max 8.80
     - max 15.04
     - -
   * - own trunks (four-way splits at sink centroids, clkbuf_16), own leaves
     - 0.822 / 6.936 / 6.114
     - 1.311 / 8.153 / 6.841
     - 1.473 / 2.997 / 1.524
     - 8.377, 9.634
   * - clkinv_16 repeaters, one per branch point
     - 0.816 / 4.426 / 3.610
     - 1.326 / 5.111 / 3.785
     - 1.477 / 2.781 / 1.304
     - 5.492, 6.174
   * - wide gates moved beside the root gate, each with its own tree
     - 0.899 / 4.195 / 3.296
     - 1.327 / 4.610 / 3.283
     - 1.588 / 2.899 / 1.311
     - 5.228, 5.673
   * - balancing cells ahead of early gates and groups
     - 3.560 / 3.973 / 0.413
     - 3.799 / 4.451 / 0.652
     - 3.556 / 3.895 / 0.340
     - 4.987, 5.509
   * - final (40 gates at the root, leaves of 21 registers)
     - 3.611 / 3.991 / 0.380
     - 3.174 / 3.615 / 0.441
     - 3.660 / 3.819 / 0.159
     - 4.999, 4.673

At ff_n40C_1v95 every domain passes in every mode (func core 1.528, fir
1.403, cfg 1.394 ns at most; shift 1.966 and 1.859 ns). Skew is within
0.6 ns in every mode and corner. cfg_clk lies +0.065 ns from the mean
arrival at the 105 AXI4-Lite port registers (limit 0.25 ns), after delay
cells ahead of its port buffer; the trial had +3.863 ns because 36 delay
buffers (8.4 ns) had been put ahead of the cfg gate.

Open:

- func and capture at ss: clk_core 3.991 and clk_cfg 3.819 ns against 3.8.
  Leaves of 64 registers met the cap (core 3.744) but put 17,000 register
  clock pins over the 150 ps slew limit, so leaves stay at 21 registers.
- shift at ss: 4.999 and 4.673 ns. scan_clk enters on the south edge and
  travels 2.8 mm to the core OCC and 2.5 mm to the fir OCC, which adds about
  1.0 ns that no tree below the OCC can recover. The architecture's budget
  counted the trees' reach from the pin but not the scan_clk route to the
  OCCs; it needs the OCCs, or the scan_clk pin, moved.
- 166 register clock pins are estimated over 150 ps slew, worst 0.301 ns at
  ``u_fir/drop_count[8]``: the fir event counters are placed beside the
  registers in the north-east, 2.9 mm from the fir root.
- About 30 balancing cells sit on always-on nets and toggle in idle.

The report was seen to fail on a database with one register clock pin
disconnected and on the record 03 database (cfg_clk off by 3.863 ns).

Clock arrangement: pins, regions and trees judged at the clock stage
=====================================================================

Runs of 2026-12-23, each from a placed database through the clock stage
only, 4 threads (6 for the full placements). The clock report
(``scripts/clock_report.tcl``) gives insertion and skew at ss, late, with
parasitics estimated from placement; ``scripts/always_on.tcl`` gives the
always-on clock load and its switching power at 1.8 V. Figures marked with
an asterisk are the balancing step's own estimate of the latest arrival
(``flow/cts.tcl``), where no clock report was run.

Causes read from the first full pass
------------------------------------

The clock report of runs/06 missed at ss: insertion 4.19 ns (core) and
4.05 ns (fir) in func, 5.46 and 5.27 ns in shift, skew 0.73 and 0.86 ns.
Its latest fir register, ``u_fir/drop_count[1]``, stood in the north-east
beside ``regs``, 2.9 mm from the fir root, behind a leaf of 21 registers
spread over 1,061 x 990 um. The floorplan check, given the domain boundary,
finds 2,079 registers of the first pass on the wrong side:

.. code-block:: text

   FAIL  domain regions: 2244 fir and 19077 core registers and macros, 2079 on the
         wrong side of x 1120.10 ['u_cdc/fir_fresh$_DFF_PN0_ (fir, x 1173.92)', ...]

The power trace of runs/06 (tt, routed, sign-off's instance powers) put
0.371 of the 0.380 mW of idle power on always-on clock nets and the clock
pins they drive. The largest items were a clkbuf_16 that the clock stage
placed at the fir OCC to carry ``clk_fir_aon`` 1.5 mm across the die to
``capture_valid`` and the sample capture gate (0.119 mW with the cells
behind it), balancing chains on ``clk_core_aon`` and ``clk_fir_aon``
(0.073 mW), balancing chains on clk_cfg (0.041 mW) and the OCC gates and
ORs (0.035 mW). Behind the root gates the trees drew 0.3 uW.

Arrangements and trees tried
----------------------------

.. list-table:: Clock stage, ss, late (ns); skew core / fir; always-on switching
   :header-rows: 1

   * - Run
     - Pins
     - Trees
     - func core
     - func fir
     - shift core
     - shift fir
     - skew
     - always-on
   * - runs/04 (first pass)
     - clk_fir west, clk_core north, scan_clk south middle
     - as runs/06
     - 3.99
     - 3.62
     - 5.00
     - 4.67
     - 0.38 / 0.44
     - 141 uW (runs/06 cts)
   * - A, span0
     - all three on the south edge at the boundary
     - as runs/06, domain regions
     - 4.33
     - 3.85
     - 4.36
     - 3.87
     - 0.43 / 0.39
     - -
   * - A, leaves by span
     - same
     - depth raised until no leaf spans over 300 um
     - 4.75*
     - 4.28*
     - -
     - -
     - -
     - 10,016 repeaters
   * - A, flow7
     - same
     - every gate on the ring, critical gates by depth
     - 4.44
     - 3.87
     - -
     - -
     - 0.56 / 0.58
     - 160 uW (clk_cfg 98)
   * - E3
     - core pin a quarter into the core half
     - as A, span0
     - 4.19*
     - 3.87*
     - -
     - -
     - -
     - -
   * - B1
     - as the first pass
     - every gate on the ring, critical gates
     - 4.51
     - 3.79
     - 5.33
     - 4.63
     - 0.87 / 0.55
     - 79 uW
   * - B2
     - as the first pass
     - as runs/06, balancing fixed
     - 4.22
     - 3.72
     - 5.02
     - 4.56
     - 0.66 / 0.39
     - 81 uW
   * - H1
     - clk_fir and scan_clk south at the boundary, clk_core north
     - every gate on the ring, critical gates
     - 4.66
     - 4.08
     - 5.67
     - 4.10
     - 0.79 / 0.78
     - 92 uW
   * - H2
     - same
     - as runs/06, balancing fixed
     - 4.15
     - 3.83
     - 5.15
     - 3.83
     - 0.60 / 0.43
     - 84 uW
   * - H3
     - same
     - H2 with every gate of 4+ stages on the root gate
     - 4.34
     - 3.69
     - -
     - -
     - 0.48 / 0.44
     - -
   * - flow8 (H2 from scratch)
     - same
     - H2, fir root offset 30 um
     - 4.19
     - 3.85
     - 5.12
     - 3.88
     - 0.61 / 0.43
     - 90 uW
   * - H6 (chosen)
     - same
     - flow8 with three fir gates on the fir root gate
     - 4.20
     - 3.75
     - 5.12
     - 3.78
     - 0.63 / 0.36
     - -
   * - H7
     - same
     - H6 with leaves over 400 um split side by side
     - 4.41
     - 3.90
     - 5.33
     - 3.93
     - 0.83 / 0.65
     - -

At ff every domain of flow8 was under 2.01 ns in every mode, skew
0.26 ns.

What decided
------------

- With clk_core on the south edge the always-on clk_cfg net runs 3 mm
  north to ``cfg_clk``: 718 fF at 42 MHz, 98 uW of switching in idle,
  about as much as the whole clock allowance for idle. clk_core stays in
  the AXI gap (B, H).
- With scan_clk at the middle of the south edge, shift adds 1.0 to 1.3 ns to
  both trees (B2). Moving clk_fir beside scan_clk at the south end of the
  boundary makes the fir tree the same in func and shift (H2), at 0.1 ns
  more in func than B2. The core tree keeps the 3.1 mm ``scan_clk`` route
  (1.29 ns) in shift.
- Placing every unit gate on the ring around the root gate (A flow7, B1,
  H1) and hanging the deepest gates on the root gate directly made the core
  later by 0.2 to 0.5 ns: the root gate's load rose, and the latest core
  registers are the transform store's words, whose 64 gates hang on the
  trunk. Under the fir root gate, three direct gates saved 0.1 ns (H6), so
  only the fir root gets them.
- Balancing overshot twice: the unit delays of the chains were nominal
  while the arrivals they corrected carry the 5% late derate, and a second
  pass added a whole clkbuf_4 for a shortfall of 0.2 ns. The always-on
  reset synchronizers then became the latest registers of the core (4.44 ns
  in flow7, against 4.15 ns for the latest tree register). Both fixed.
- Splitting wide leaves, by a deeper tree (10,016 repeaters) or side by
  side (H7), made insertion and skew worse by 0.2 ns; leaves stay split by
  count. H6 has 20 leaves spanning over 500 um and 182 over 300 um (the
  first pass had 7 and 123); their clock slew is judged by sign-off.

Two changes followed on the sign-off run's own placement (K1, commits
e95d226 and fb59b65). The always-on synchronizers and the clk_cfg divider
lost their balancing chains (0.073 mW in idle in the first pass); only the
always-on port registers (``capture_valid``, the AXI4-Lite valid registers)
stay balanced. With those registers on the OR's own net the OR and the root
gate slowed every tree by 0.1 ns (core 4.28 ns), so they now hang on one
clkbuf_2 beside each OCC:

.. code-block:: text

   func  ss_100C_1v60  core      18759  3.570  4.179  0.609  fail (insertion over 3.8 ns)
   func  ss_100C_1v60  fir        2228  3.352  3.706  0.354  pass
   func  ss_100C_1v60  cfg         298  3.756  3.918  0.162  fail (insertion over 3.8 ns)
   func  ss_100C_1v60  core_aon      7  1.383  1.383  0.000  pass (always-on, skew not judged)
   func  ss_100C_1v60  fir_aon       7  1.289  3.450  2.161  pass (always-on, skew not judged)
   shift ss_100C_1v60  core      19057  4.493  5.103  0.609  fail (insertion over 3.8 ns)
   shift ss_100C_1v60  fir        2228  3.378  3.732  0.354  pass
   always-on clk_core 108.8 fF, clk_fir 104.9 fF, clk_cfg 155.2 fF: 75.8 uW switching

Chosen: H2's pins with the H6 trees and these two changes. At the clock stage
the fir domain meets 3.8 ns in func and shift with about 0.05 ns to spare,
and the core misses by 0.4 ns in func and capture and 1.3 ns in shift. The
stage budget is in the specification (Timing budgets, Clock insertion).

Not run
-------

ff corners, capture mode and the always-on load were not measured for
every arrangement (dashes). The leaf clock slew was not measured at the
clock stage. Arrangement A with critical gates chosen by distance (flow6, from the
scripts as they stood before commit 49832a7) was taken through global routing (0 overflow,
worst setup +0.33 ns and hold -0.10 ns at global-route parasitics) and
detailed routing, where the violations fell from 60,679 to 2,074 in five
iterations. It was stopped in the sixth, once the arrangement was set
aside, to free its eight threads; its routed insertion was not measured.

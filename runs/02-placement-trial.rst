Placement trial: crossing gate enables and the reset chain
==========================================================

``make place NUM_CORES=8`` at ss_100C_1v60 with scan flops, clock gates, 5%
derates and the uncertainties, parasitics estimated from placement and ideal
clocks. Worst slack per group, from the stage's own report:

.. code-block:: text

   setup clk_core     endpoints  38713  wns   -7.058  tns   -198.415
   setup clk_fir      endpoints   5619  wns  -16.750  tns   -283.299
   setup clk_cfg      endpoints    679  wns   -8.289  tns    -10.038
   setup asynchronous endpoints  14356  wns   -1.091  tns   -105.495

Two faults made these figures, and neither was a logic path.

The clock gates of ``cdc`` had one test enable, which opened on the reset of
either domain. Paths ran from the core reset synchronizer into the enables
of the clk_fir FIFO gates and back, so an asynchronous change reached a
latch-based gate's enable. Commit 84ff7bf gives each gate its own side's
resets only; the other side's reset reaches it through its synchronizer.

The resizer buffered the 13,727-load core reset as a chain of 30 buffers,
15 ns long. Commit 42d3f4f builds placement-aware trees for every non-clock
net of more than 100 loads (resets, scan_en, one FIR enable) by recursive
bisection, in two levels, before repair.

.. list-table:: Worst setup slack at ss (ns)
   :header-rows: 1

   * - Commit
     - clk_core
     - clk_fir
     - clk_cfg
     - recovery
   * - 063e130
     - -7.058
     - -16.750
     - -8.289
     - -1.091
   * - 84ff7bf
     - -6.079
     - +3.048
     - +5.940
     - -4.444
   * - 42d3f4f
     - -0.469 (TNS -2.35)
     - +2.872
     - +5.181
     - +5.946

The last row meets the trial window (-0.60, -0.68 and -1.19 ns). The worst
path left is in the transform's multiplier (``u_xform/u_mul/high_q``, from
the butterfly slot select), 0.47 ns short. Placement took 2.5 minutes on 8
threads.

Cell count: 81,548 cells as synthesized (commit 84ff7bf, hierarchical with
the delay-mapping ABC script), 83,815 standard cells as placed without taps
(buffers and port buffers added), plus 9 SRAMs. LANES stays at 8: 6 and 7
would need a lane crossbar in front of the tap RAMs, which the architecture
does not have, and 8 is the planned count.

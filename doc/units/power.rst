Idle means clocks on, ANC muted, and no samples or bus traffic. In idle the
standard cells must draw at most 15% of their power in the sustained
workload. With the workload estimated at 0.5 to 0.6 mW at the typical corner,
everything that still toggles in idle must stay under about 0.08 mW. At
1.8 V and 84 MHz that is about 0.3 pF of switched capacitance, far less than
one clock tree, so every tree below the OCCs stops in idle.

.. table:: Logic that runs in idle

   ================================ ========== =========================================
   Logic                            Clock      Reason
   ================================ ========== =========================================
   core OCC, clk_cfg divider        clk_core   forms clk_cfg, which the AXI master needs
   core wake synchronizer           clk_core   wakes the core root gate
   fir OCC                          clk_fir    passes clk_fir
   fir wake synchronizer            clk_fir    wakes the fir root gate
   ``smp_in_valid`` register        clk_fir    opens the sample capture gate and wakes fir
   three AXI valid registers        clk_cfg    open the regs gate
   ================================ ========== =========================================

Each root gate is open while its domain has work or a wake request. Inside
the gated trees every unit and every RAM port has its own gate. A unit is
busy only while it can make progress in its own domain. A unit that waits on
the other domain is not busy, and the other domain's wake request restarts
it. In particular, while a tap waits on a full tap FIFO the transform's
clock stops, unless ``block_cycles`` is counting, a block is held or
offered, or ``fir_rst_in_core_n`` is low, and tapload stops while a complete
set waits for its swap. The sample
capture registers are clocked through a gate enabled by ``smp_in_valid``.

The idle ratio is measured on the final netlist with extracted parasitics,
from the activity of the ``idle`` bench run over that of the ``workload``
run.

Idle means clocks on, ANC muted, and no samples or bus traffic. In idle the
standard cells must draw at most 15% of their power in the sustained
workload. The release runs measured the workload at about 1.2 mW at the
typical corner (1.25 mW in run23), so everything that still toggles in idle
must stay under about 0.18 mW. At 1.8 V and 84 MHz that is about 0.6 pF of
switched capacitance, far less than one clock tree, so every tree below the
OCCs stops in idle.

.. table:: Logic that runs in idle

   ================================ ========== =========================================
   Logic                            Clock      Reason
   ================================ ========== =========================================
   core OCC, clk_cfg divider        clk_core   forms clk_cfg, which the AXI master needs
   core wake synchronizer           clk_core   wakes the core root gate
   fir OCC                          clk_fir    passes clk_fir
   fir wake synchronizer            clk_fir    wakes the fir root gate
   sample capture and valid gates   clk_fir    open on ``smp_in_valid``, the valid sample
                                               wakes fir
   AXI4-Lite valid sample gate      clk_cfg    opens on a valid, the samples open the regs
                                               gate
   ================================ ========== =========================================

Each root gate is open while its domain has work or a wake request. Inside
the gated trees every unit and every RAM port has its own gate. A unit is
busy only while it can make progress in its own domain. A unit that waits on
the other domain is not busy, and the other domain's wake request restarts
it. In particular, while a tap waits on a full tap FIFO the transform's
clock stops, unless ``block_cycles`` is counting, a block is held or
offered, or ``fir_rst_in_core_n`` is low, and tapload stops while a complete
set waits for its swap. The sample
capture registers are clocked through a gate enabled by ``smp_in_valid``,
and each valid sample of the sample and AXI4-Lite ports through a gate
enabled by its valid input or its own value, so in idle only the gates'
clock pins toggle.

The idle ratio is measured on the final netlist with extracted parasitics,
from the activity of the ``idle`` bench run over that of the ``workload``
run.

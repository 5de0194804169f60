Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second reading of the plan added five
cases. Each row gives the failing case, its severity, the fix taken into
the specification, and the test or run that covers it. Bench runs are named
by their ``+test`` value.

.. list-table:: First review
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Above 8 lanes the one fullband history macro cannot feed the lanes: 1,024 products need at least 128 cycles, so 12 lanes reach about 134 cycles against a limit of 98
     - high
     - Lanes held to 6 to 8; more would need a second history macro, which the requirements do not list
     - ``FIGURE latency_cycles`` in every run that sends samples
   * - 2
     - Two blocks' taps mix in one bank when block b's last tap lands after the next boundary
     - medium
     - Taps of block b are written during block b+1 and swap in at the check that opens block b+2; a late set skips its swap and counts an overrun
     - ``workload`` and ``adapt`` compare every sample after each swap; ``overrun``
   * - 3
     - A reference arriving during a burst has no history port and would overwrite a word that the burst still reads
     - medium
     - References are held in the period buffer and written at channel 3; a channel 3 during a running burst marks the period bad
     - ``burst``
   * - 4
     - An OCC built as a synchronized two-way switch gives no pulses with scan_clk held and loses shift edges on return
     - high
     - scan_clk gated by scan_en directly, held low across scan_en changes; the two pulses start from scan_en synchronized into the functional clock
     - OCC simulation, both domains, scan_clk held and running, several phases
   * - 5
     - A clk_cfg bypass mux turns scan_en into a clock edge and pulses the core side in a fir pattern
     - high
     - clk_cfg is a clock gate with the divider as its enable and scan_en as its test enable; the divider is held at 0 during shift
     - OCC simulation counts clk_cfg pulses
   * - 6
     - A sample period has no recognizable start, so references of two periods pair for good
     - high
     - Channel 0 opens every period; words before the first channel 0 are ignored; bad periods are dropped and counted
     - ``framing``, ``reset_fir``
   * - 7
     - A reset during a tap transfer offsets every later bank
     - medium
     - Tap FIFO words carry a first-tap flag; tapload drops words until one and abandons a partly written set
     - ``reset_fir``, ``reset_core``
   * - 8
     - Always-on logic alone is about 45% of the workload's power
     - high
     - Capture registers behind a gate enabled by ``smp_in_valid``, pointer synchronizers behind the domain gates, one wake request each way, OCC registers clocked only in test mode
     - idle ratio script on the final netlist
   * - 9
     - clk_cfg misses the 3.8 ns insertion cap and the other trees are at it
     - high
     - At most the OCC and two gates in series, clk_cfg made by a gate, root gates merged with the pulse gate position, double-width trunks
     - clock report script per domain, mode and corner from the first tree trial
   * - 10
     - The read ports do not all face the central band and 40 um channels are too narrow
     - medium
     - 60 um channels, read-address drivers in the channels and edge strips
     - global-route overflow and congestion map of the first routed trial
   * - 11
     - The delay-line estimate left out its read path
     - medium
     - Lines read by rotation with a fold store
     - cell count at the first synthesis

.. list-table:: Second reading
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - Capture pulses formed at the root gate leave the always-on branch and clk_cfg with many pulses in a core pattern
     - high
     - The two pulses are formed in the OCC's functional branch ahead of every branch point; root gates only gate idle and are held open in test mode
     - OCC simulation counts pulses at the OCC output and at a leaf of every branch
   * - 13
     - No unit clears the tap, history and weight RAMs, so the speakers start with noise, and a warm reset can play a mix of two tap sets
     - high
     - After each reset the domain clears its RAMs before it accepts samples; bank 0 is active after the clear; the secondary-path RAM is cleared and adaptation with it unloaded changes no weight
     - RAM-init test (tests/raminit: random RAM contents before reset, every RAM word zero after the clears, outputs equal to the model, warm fir reset with bank 0 half rewritten); ``reset_fir``, ``reset_core``
   * - 14
     - cfg_clk leaves the block unaligned with the AXI port registers, so AXI hold can fail
     - high
     - Delay cells ahead of the cfg_clk port buffer bring its edge at the pin to within 0.25 ns of the mean arrival at the AXI4-Lite port registers; the AXI budgets are widened by that 0.25 ns on both sides (input and output delays of -0.25 ns minimum and 11.25 ns maximum)
     - clock report script (fails beyond 0.25 ns at any corner); sign-off port timing in func and capture
   * - 15
     - Samples that stop at a block's end keep the core clock on for good
     - medium
     - A transform that only waits on a full tap FIFO is not busy, so the core root gate closes, and tapload's reads wake it
     - gating test (tests/gating: root gates closed after samples stop at a block end, mid-block and mid-period); idle ratio script planned
   * - 16
     - The two domains have no common block number, so the swap can happen in the wrong block
     - medium
     - The block count lives in the fir domain; the sample FIFO carries a block-start flag and its parity, the taps return the parity, and the swap check uses it
     - ``reset_core``, ``adapt`` with periods spread and bunched

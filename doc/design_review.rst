Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second reading of the plan added five
cases. Each row gives the failing case, its severity, the fix taken into
the specification, and the test or run that covers it. Bench runs are named
by their ``+test`` value.

.. table:: First review

   == =============================================== ======== ================================================ =====================================
   #  Failing case                                    Severity Fix                                              Covered by
   == =============================================== ======== ================================================ =====================================
   1  Above 8 lanes the one fullband history macro    high     Lanes held to 6 to 8; more would need a second   ``FIGURE latency_cycles`` in every
      cannot feed the lanes: 1,024 products need at            history macro, which the requirements do not     run that sends samples
      least 128 cycles, so 12 lanes reach about 134            list
      cycles against a limit of 98
   2  Two blocks' taps mix in one bank when block     medium   Taps of block b are written during block b+1 and ``workload`` and ``adapt`` compare
      b's last tap lands after the next boundary               swap in at the check that opens block b+2; a      every sample after each swap;
                                                               late set skips its swap and counts an overrun    ``overrun``
   3  A reference arriving during a burst has no      medium   References are held in the period buffer and     ``burst``
      history port and would overwrite a word that             written at channel 3; a channel 3 during a
      the burst still reads                                    running burst marks the period bad
   4  An OCC built as a synchronized two-way switch   high     scan_clk gated by scan_en directly, held low     OCC simulation, both domains, scan_clk
      gives no pulses with scan_clk held and loses             across scan_en changes; the two pulses start     held and running, several phases
      shift edges on return                                    from scan_en synchronized into the functional
                                                               clock
   5  A clk_cfg bypass mux turns scan_en into a       high     clk_cfg is a clock gate with the divider as its  OCC simulation counts clk_cfg pulses
      clock edge and pulses the core side in a fir             enable and scan_en as its test enable; the
      pattern                                                  divider is held at 0 during shift
   6  A sample period has no recognizable start, so   high     Channel 0 opens every period; words before the   ``framing``, ``reset_fir``
      references of two periods pair for good                  first channel 0 are ignored; bad periods are
                                                               dropped and counted
   7  A reset during a tap transfer offsets every     medium   Tap FIFO words carry a first-tap flag; tapload   ``reset_fir``, ``reset_core``
      later bank                                               drops words until one and abandons a partly
                                                               written set
   8  Always-on logic alone is about 45% of the       high     Capture registers behind a gate enabled by       idle ratio script on the final netlist
      workload's power                                         ``smp_in_valid``, pointer synchronizers behind
                                                               the domain gates, one wake request each way,
                                                               OCC registers clocked only in test mode
   9  clk_cfg misses the 3.8 ns insertion cap and     high     At most the OCC and two gates in series, clk_cfg clock report script per domain, mode
      the other trees are at it                                made by a gate, root gates merged with the       and corner from the first tree trial
                                                               pulse gate position, double-width trunks
   10 The read ports do not all face the central      medium   60 um channels, read-address drivers in the      global-route overflow and congestion
      band and 40 um channels are too narrow                   channels and edge strips                         map of the first routed trial
   11 The delay-line estimate left out its read path  medium   Lines read by rotation with a fold store         cell count at the first synthesis
   == =============================================== ======== ================================================ =====================================

.. table:: Second reading

   == =============================================== ======== ================================================ =====================================
   #  Failing case                                    Severity Fix                                              Covered by
   == =============================================== ======== ================================================ =====================================
   12 Capture pulses formed at the root gate leave    high     The two pulses are formed in the OCC's           OCC simulation counts pulses at a leaf
      the always-on branch and clk_cfg with many               functional branch ahead of every branch point;   of every branch
      pulses in a core pattern                                 root gates only gate idle and are held open in
                                                               test mode
   13 No unit clears the tap, history and weight      high     After each reset the domain clears its RAMs      ``reset_fir``, ``reset_core``; gate-level
      RAMs, so the speakers start with noise, and a            before it accepts samples; bank 0 is active      runs from random RAM contents
      warm reset can play a mix of two tap sets                after the clear; the secondary-path RAM is
                                                               cleared and adaptation with it unloaded changes
                                                               no weight
   14 cfg_clk leaves the block unaligned with the     high     cfg_clk arrival at its pin is balanced with the  clock report script; sign-off port
      AXI port registers, so AXI hold can fail                 mean arrival at the AXI port registers, and the  timing in func and capture
                                                               difference is checked at every corner
   15 Samples that stop at a block's end keep the     medium   A transform that only waits on a full tap FIFO   ``idle`` after samples stop at a block
      core clock on for good                                   is not busy, so the core root gate closes, and   end; idle ratio script
                                                               tapload's reads wake it
   16 The two domains have no common block number,    medium   The block count lives in the fir domain; the     ``reset_core``, ``adapt`` with periods
      so the swap can happen in the wrong block                sample FIFO carries a block-start flag and its   spread and bunched
                                                               parity, the taps return the parity, and the
                                                               swap check uses it
   == =============================================== ======== ================================================ =====================================

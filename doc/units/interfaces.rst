Unit interfaces
---------------

The top module ``anc`` only connects the units. Every signal below is
registered at its source unless the table says otherwise, and belongs to
the clock domain given.

.. table:: Clocks and resets from clkrst

   ===================== ========= ================================================================
   Signal                Domain    Meaning
   ===================== ========= ================================================================
   clk_core_aon          core      core OCC output, never gated in the block; always-on logic only
   clk_core_root         core      core root gate output, open while ``core_run`` or ``core_wake``,
                                   and always open in test mode
   clk_cfg               cfg       core OCC output gated every other cycle by the divider
   clk_fir_aon           fir       fir OCC output, always-on logic and the sample capture gate only
   clk_fir_root          fir       fir root gate output, open while ``fir_run`` or ``fir_wake``
   core_rst_n            core      rst_core_n, released by a two-stage synchronizer on clk_core_aon
   cfg_rst_n             cfg       rst_core_n, released by a two-stage synchronizer on clk_cfg
   fir_rst_n             fir       rst_fir_n, released by a two-stage synchronizer on clk_fir_aon
   fir_rst_in_core_n     core      low while the fir domain is in reset, as seen in clk_core
   core_rst_in_fir_n     fir       low while the core domain is in reset, as seen in clk_fir
   core_wake             core      ``wake_to_core`` after a two-stage synchronizer (always-on)
   fir_wake              fir       ``wake_to_fir`` after a two-stage synchronizer (always-on)
   ===================== ========= ================================================================

.. table:: Unit handshakes

   ======================================= ========= =================================================================
   Signals                                 Domain    Rule
   ======================================= ========= =================================================================
   smp_push, smp_wdata[20:0]               fir       one sample FIFO word per cycle; only while ``smp_space`` was high
                                                     when the period's first word was pushed
   smp_space                               fir       at least 8 words free, as seen from the fir side
   smp_valid, smp_rdata[20:0], smp_pop     core      first-word fall-through; ``smp_pop`` takes the word shown
   tap_push, tap_wdata[17:0], tap_full     core      one tap FIFO word per cycle while ``tap_full`` is low
   tap_valid, tap_rdata[17:0], tap_pop     fir       first-word fall-through; ``tap_pop`` takes the word shown
   tw_en, tw_ram, tw_half, tw_addr,        fir       tapload writes half ``tw_half`` of word ``tw_addr`` of tap RAM
   tw_data                                           ``tw_ram``; fir drives port 0 of that RAM in the same cycle
   active_bank                             fir       tapload register; the bank that the burst reads
   tap_init_done                           fir       tapload has cleared the four tap RAMs since the last reset
   swap_check, swap_parity, swap_expected  fir       one-cycle check pulse from fir (see the bank swap rules);
                                                     ``active_bank`` is valid for the burst from the next cycle on
   sb_valid, sb_ready, sb_ch, sb_band,     core      subband samples of one block, channel 0 to 7, band 0 to 7
   sb_re, sb_im                                      within each channel, in that order
   sb_block_done, sb_parity                core      one-cycle pulse after the last subband sample of a block
   blk_last_pop                            core      one-cycle pulse when the block's last sample word is popped
   wts_ready, wts_parity                   core      one-cycle pulse when the weights of a block are final
   wts_rd_req, wts_rd_addr[8:0]            core      transform read of weight word ``wts_rd_addr``
   wts_rd_valid, wts_rd_re, wts_rd_im      core      the word read, exactly 2 cycles after ``wts_rd_req``
   xform_done                              core      one-cycle pulse when the transform has read every weight;
                                                     nlms writes no weight between ``wts_ready`` and ``xform_done``
   sp_en, sp_we, sp_wmask, sp_addr,        cfg       port 0 of the secondary-path RAM; ``sp_rdata`` is valid in the
   sp_wdata, sp_rdata                                cycle after a read
   cfg_adapt, cfg_mute, cfg_mu             cfg       CTRL fields; read in clk_core as synchronous paths
   fir_mute                                fir       ``cfg_mute`` after a two-stage synchronizer
   cfg_active                              cfg       regs is busy; opens the cfg-side gate of cdc
   drop_count, overrun_count, swap_count   fir       16-bit binary event counters, wrapping
   \*_cfg                                  cfg       the same values after Gray coding and two-stage synchronizers
   block_cycles[19:0]                      core      clk_core cycles from ``blk_last_pop`` to the last tap push of
                                                     that block, for the last completed block
   core_init_done                          core      nlms has cleared its RAMs since the last reset
   fir_init_done                           fir       fir and tapload have cleared their RAMs since the last reset
   \*_busy, busy                           own       the unit has work; a transform that only waits on a full
                                                     tap FIFO is not busy
   wake_to_core                            fir       sample FIFO words not yet seen as read, a tap FIFO word read in
                                                     the last 8 cycles, or a fir event counter changed in the last 8
   wake_to_fir                             core      a tap FIFO word written in the last 8 cycles
   ======================================= ========= =================================================================

No unit stays busy while it only waits on the other domain. Each domain
wakes the other when it writes or reads FIFO words, and a waiting unit
picks up when its own domain next runs.

The transform reads the weights through nlms, which owns both ports of the
weight RAMs. The secondary-path RAM port 0 is clocked by clk_cfg and driven
by regs, and its port 1 is read by nlms on clk_core.

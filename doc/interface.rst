ANC block interface
===================

This document gives what is seen at the ports and registers of ``anc``.
The arithmetic behind the anti-noise samples is in the specification
(the plan), and the reference model in ``model/`` computes it bit for bit.

Ports
-----

.. table:: Ports

   ================ ===== ====== ========== ====================================================
   Port             Dir   Bits   Clock      Meaning
   ================ ===== ====== ========== ====================================================
   clk_core         in    1                 84 MHz core clock
   rst_core_n       in    1      async      resets the core and cfg domains, asserted low
   clk_fir          in    1                 73.728 MHz FIR clock, asynchronous to clk_core
   rst_fir_n        in    1      async      resets the fir domain, asserted low
   smp_in_data      in    24     clk_fir    sample, two's complement
   smp_in_ch        in    3      clk_fir    channel: 0 to 3 references, 4 to 7 microphones
   smp_in_valid     in    1      clk_fir    a word is offered; it is taken in the same cycle
   anc_out_data     out   24     clk_fir    anti-noise sample
   anc_out_ch       out   1      clk_fir    speaker
   anc_out_valid    out   1      clk_fir    high for one cycle per sample
   cfg_clk          out   1                 clk_cfg (42 MHz) forwarded for the AXI4-Lite master
   axi_aw*          in    16+1   clk_cfg    write address channel (``axi_awaddr``, ``axi_awvalid``, ``axi_awready`` out)
   axi_w*           in    32+4+1 clk_cfg    write data channel (``axi_wdata``, ``axi_wstrb``, ``axi_wvalid``, ``axi_wready`` out)
   axi_b*           out   2+1    clk_cfg    write response (``axi_bresp``, ``axi_bvalid``, ``axi_bready`` in)
   axi_ar*          in    16+1   clk_cfg    read address channel (``axi_araddr``, ``axi_arvalid``, ``axi_arready`` out)
   axi_r*           out   32+2+1 clk_cfg    read data channel (``axi_rdata``, ``axi_rresp``, ``axi_rvalid``, ``axi_rready`` in)
   irq              out   1      clk_cfg    interrupt, high while an enabled status bit is set
   scan_clk         in    1                 25 MHz scan clock
   scan_en          in    1      async      scan shift enable
   test_mode        in    1      static     test mode
   test_occ_sel     in    1      static     capture domain: 0 clk_core, 1 clk_fir
   scan_in          in    8      scan_clk   scan chain inputs
   scan_out         out   8      scan_clk   scan chain outputs
   ================ ===== ====== ========== ====================================================

The sample port has no ready signal. A word offered while the fir domain
is in reset or still clearing its RAMs is ignored. The framing rules of the
specification decide which words are used and which periods are dropped.
The anti-noise samples of a period leave as speaker 0 and then speaker 1 in
consecutive cycles.

AXI4-Lite
---------

The slave handles one transaction at a time. A write completes once both
its address and its data have been taken, in either order. When a complete
write and a read are both waiting in the same cycle, the write is done
first. No ready output is high while the cfg domain is in reset or while
the secondary-path RAM is being cleared after a reset. Byte strobes apply
to every writable register and to the secondary-path window.

.. table:: Responses

   ====================================================== ===== ======================================
   Access                                                 Resp  Effect
   ====================================================== ===== ======================================
   register read or write                                 OKAY  as the register map says
   write to a read-only register                          OKAY  ignored
   secondary-path window while ``CTRL.ADAPT`` is clear    OKAY  read or written
   secondary-path write while ``CTRL.ADAPT`` is set       SLVERR no write
   secondary-path read while ``CTRL.ADAPT`` is set        OKAY  the word as stored
   any other address                                      DECERR reads return 0, writes are ignored
   ====================================================== ===== ======================================

Register map
------------

.. table:: Registers

   ======== ============== ====== ============ ==========================================================
   Offset   Name           Access Reset        Fields
   ======== ============== ====== ============ ==========================================================
   0x0000   ID             RO     0x414E4301   block identifier
   0x0004   CTRL           RW     0x00000802   [0] ADAPT, [1] MUTE, [11:8] MU
   0x0008   STATUS         RO     0            [0] core RAMs cleared, [1] fir RAMs cleared,
                                               [2] active bank
   0x000C   IRQ_STATUS     W1C    0            [0] SWAP, [1] OVERRUN, [2] DROP
   0x0010   IRQ_ENABLE     RW     0            [2:0] enables for IRQ_STATUS
   0x0014   DROP_COUNT     RO     0            [15:0] dropped periods, wrapping
   0x0018   OVERRUN_COUNT  RO     0            [15:0] skipped swaps, wrapping
   0x001C   SWAP_COUNT     RO     0            [15:0] bank swaps, wrapping
   0x0020   BLOCK_CYCLES   RO     0            [19:0] clk_core cycles of the last block's adaptation
   0x1000   SPATH          RW     0            256 words, secondary-path model, up to 0x13FC
   ======== ============== ====== ============ ==========================================================

An IRQ_STATUS bit is set when its counter, as seen in clk_cfg, changes. A
write of 1 clears a bit. When a counter changes in the same cycle as the
write that clears its bit, the bit stays set. ``irq`` is high while
``IRQ_STATUS & IRQ_ENABLE`` is not zero, one clk_cfg cycle after the change.

The fir-domain counters and status bits reach the registers through
two-stage synchronizers. A change is seen in a register read that starts
at least 4 clk_cfg cycles plus 3 clk_fir cycles after it.

CTRL.MU sets the NLMS step size as a right shift, and CTRL.MUTE is taken by
the fir domain through a synchronizer. The reset value keeps the block muted
and not adapting.

ANC block interface
===================

This document gives what is seen at the ports and registers of ``anc``.
The arithmetic behind the anti-noise samples is in the specification
(the plan), and the reference model in ``model/`` computes it bit for bit.
Cycle numbers below count rising edges of the clock named, and a signal
that "rises at edge n" is high from edge n on.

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

All AXI4-Lite signals are sampled on the rising edges of clk_cfg, which
leaves the block as ``cfg_clk``. Addresses are byte addresses. Bits 1:0 of
``axi_awaddr`` and ``axi_araddr`` are ignored, so an access always reaches
the whole word that contains the address, and the byte strobes select the
bytes that a write changes. Byte strobes apply to every writable register
and to the secondary-path window.

The slave handles one transaction at a time. A write completes once both
its address and its data have been taken, in either order. No ready output
is high while the cfg domain is in reset or while the secondary-path RAM is
being cleared after a reset.

Handshake rules
~~~~~~~~~~~~~~~

The slave samples ``axi_awvalid``, ``axi_wvalid`` and ``axi_arvalid`` at
every rising edge of clk_cfg and decides its ready outputs from these
samples in the following cycle. A ready output therefore rises one cycle
after its valid is first seen, and the handshake is made on the next edge.

The slave is idle when the RAM clear has finished, no response is waiting
or being prepared, and it does not hold both halves of a write. In an idle
cycle the ready outputs are set as follows, and in every other cycle all
three are low.

- ``axi_arready`` is high when ARVALID was seen high at the last edge, no
  half of a write has been taken, and AWVALID and WVALID were not both seen
  high at that edge.
- Otherwise ``axi_awready`` is high when AWVALID was seen high and the
  write address has not been taken yet, and ``axi_wready`` is high when
  WVALID was seen high and the write data has not been taken yet.

A complete write therefore goes ahead of a read offered in the same cycle,
and a read goes ahead of a write address offered without its data. Once
either half of a write has been taken, no read is taken until that write's
response has been accepted.

A write is performed on the edge after its second half is taken, and
``axi_bvalid`` rises on that edge. A register read is answered on its
handshake edge with the register values as they were just before that
edge. A read of the secondary-path window is answered on the third edge
after its handshake. ``axi_bvalid`` and ``axi_rvalid`` stay high, and
``axi_bresp``, ``axi_rdata`` and ``axi_rresp`` stay unchanged, until the
response is accepted. The slave can take its next request on the first
edge after a response handshake.

.. table:: Handshake edges of an idle slave, counted from edge 0, the first edge at which the request's valid is seen high, with the response ready held high

   ============================================== ==================== =================== ===================
   Transaction                                    Request handshake    Response valid      Response handshake
                                                                       rises at            at
   ============================================== ==================== =================== ===================
   write, AWVALID and WVALID both seen at edge 0  1 (both)             2                   3
   write, second half first seen at edge k > 0    first half 1,        k + 2               k + 3
                                                  second half k + 1
   register read                                  1                    1                   2
   secondary-path read                            1                    4                   5
   ============================================== ==================== =================== ===================

Responses
~~~~~~~~~

.. table:: Responses

   ====================================================== ====== ======================================
   Access                                                 Resp   Effect
   ====================================================== ====== ======================================
   register read or write                                 OKAY   as the register map says
   write to a read-only register                          OKAY   ignored
   secondary-path window while ``CTRL.ADAPT`` is clear    OKAY   read or written
   secondary-path write while ``CTRL.ADAPT`` is set       SLVERR no write
   secondary-path read while ``CTRL.ADAPT`` is set        OKAY   the word as stored
   any other address                                      DECERR reads return 0, writes are ignored
   ====================================================== ====== ======================================

The value of ``CTRL.ADAPT`` that decides a secondary-path write is the one
held when the write is performed. A write with all strobes low gets the
same response as any other write to its address and changes nothing.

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

Bits not listed read as 0 and ignore writes. CTRL bits 1:0 are written
with ``axi_wstrb[0]`` and bits 11:8 with ``axi_wstrb[1]``. IRQ_STATUS and
IRQ_ENABLE are written with ``axi_wstrb[0]``. SPATH word ``n`` at offset
``0x1000 + 4 n`` is word ``n`` of the secondary-path RAM, laid out as the
specification's NLMS section gives.

CTRL.MU sets the NLMS step size as a right shift. The reset value keeps the
block muted and not adapting. CTRL.MUTE is taken by the fir domain through
a two-stage synchronizer clocked by the fir domain's root clock. A period
whose channel 0 is accepted at least 3 clk_fir cycles after the write is
performed uses the new value, and a period that opens earlier may use
either. CTRL.ADAPT and CTRL.MU are read by the core domain directly, as
clk_cfg and clk_core are synchronous. A block's weight update uses the
ADAPT and MU values held when its subband samples are complete, in every
band; a later change applies from the next block.

Status from the fir domain
~~~~~~~~~~~~~~~~~~~~~~~~~~

DROP_COUNT, OVERRUN_COUNT, SWAP_COUNT, STATUS[1] and STATUS[2] are kept in
the fir domain and reach the registers through two-stage synchronizers,
the counters in Gray code. A change is seen in a read whose ARVALID rises
at least 4 clk_cfg cycles plus 3 clk_fir cycles after the clk_fir edge that
made it. For DROP_COUNT that is the edge that processes the word causing
the drop. For SWAP_COUNT, OVERRUN_COUNT and STATUS[2] it is E2 of the
period whose channel 3 makes the check (the specification's fir unit
section, Burst and pipeline). A read that starts earlier returns the
earlier or the later value, and never a value that the counter did not
hold. The five values are synchronized separately, so two reads close to
a change may see one of them changed and another not yet. STATUS[0]
and BLOCK_CYCLES come from the core domain and are current in every read.

Interrupt
~~~~~~~~~

An IRQ_STATUS bit is set on the clk_cfg edge after its counter, as seen in
clk_cfg, changes. Any change sets it, a step back to zero after
``rst_fir_n`` included. A write of 1 to a bit clears it on the edge on
which the write is performed. When a counter change sets a bit on that same
edge, the bit stays set. ``irq`` is a register. It rises on the edge after
``IRQ_STATUS & IRQ_ENABLE`` becomes non-zero and falls on the edge after it
becomes zero, so an enabled counter change raises ``irq`` within 6 clk_cfg
cycles plus 3 clk_fir cycles. A write to IRQ_ENABLE acts on ``irq`` on the
edge after the write is performed.

Secondary-path window
~~~~~~~~~~~~~~~~~~~~~

The secondary-path RAM has two ports. The AXI4-Lite window uses port 0 on
clk_cfg, and NLMS reads port 1 on clk_core in every block, whether or not
it adapts. A write to the window while ``CTRL.ADAPT`` is set gets SLVERR
and leaves the RAM unchanged, so the model cannot change under a running
weight update. A write while ``CTRL.ADAPT`` is clear is performed. If NLMS
reads the same word in the same cycle, the word it reads is undefined, but
without ADAPT no weight is written, so nothing that the block keeps
depends on it. A block that is computed while ADAPT is set can still use
words read during such a write, so software must set ADAPT no earlier than
one block period (16 sample periods) after its last write to the window.
Reads of the window are always answered with the stored word.

Resets
------

``rst_core_n`` resets the core and cfg domains and ``rst_fir_n`` the fir
domain. Each is asserted asynchronously and released through two-stage
synchronizers. Either reset clears both FIFOs between the domains, so
samples on their way to clk_core and taps on their way to the tap RAMs are
lost. A block that is complete when ``rst_fir_n`` is asserted still updates
the weights, and none of its taps are sent. The tables below give what a
reset of one domain alone does.

.. table:: Registers after a reset of one domain

   ============== ===================================== =========================================
   Register       ``rst_core_n``                        ``rst_fir_n``
   ============== ===================================== =========================================
   ID             0x414E4301                            unchanged
   CTRL           0x00000802                            unchanged
   STATUS[0]      0 until the core RAMs are cleared     unchanged
   STATUS[1]      the fir domain's value                0 until the fir RAMs are cleared
   STATUS[2]      the fir domain's value                0
   IRQ_STATUS     0                                     bits of counters that were not 0 are set
   IRQ_ENABLE     0                                     unchanged
   DROP_COUNT,    the fir domain's counts, which go on  0
   OVERRUN_COUNT, counting
   SWAP_COUNT
   BLOCK_CYCLES   0                                     unchanged
   SPATH          all 256 words cleared to 0            unchanged
   ``irq``        low                                   follows IRQ_STATUS and IRQ_ENABLE
   ============== ===================================== =========================================

No IRQ_STATUS bit is set while the counters settle after ``rst_core_n``.
A read that starts after ``rst_fir_n`` is asserted returns 0 for the three
counters and for STATUS[2:1].

.. table:: Ports during and after a reset of one domain

   ============== ===================================== =========================================
   Port           ``rst_core_n``                        ``rst_fir_n``
   ============== ===================================== =========================================
   AXI4-Lite      all ready and valid outputs low from  unaffected
                  the assertion; a request already
                  valid is taken at the 260th clk_cfg
                  edge after the release
   ``irq``        low                                   set by counters that step back to 0
   sample in      words taken as usual; complete        words ignored until the fir RAMs are
                  periods whose channel 7 is accepted   cleared
                  at least 2 clk_fir cycles after the
                  assertion are dropped and counted in
                  DROP_COUNT until the sample FIFO
                  leaves reset; an earlier one is lost
                  and may not be counted
   anti-noise out muted for every period whose channel  no samples until the first period after
                  0 is accepted at least 3 clk_fir      the clear; the first swap is of a block
                  cycles after the assertion, an        completed after the release
                  earlier one may be muted or not;
                  active bank and history kept
   ============== ===================================== =========================================

While the core domain is in reset, ``cfg_clk`` runs at the clk_core rate,
so that every cfg register takes its reset on a clock edge, and the AXI
master must be held in reset. After ``rst_core_n`` rises, clk_cfg returns to
half the clk_core rate once the core reset synchronizer has released, the cfg
reset synchronizer releases on the second clk_cfg edge, and the clear of
the secondary-path RAM takes the next 257 edges. A request whose valid is
already high is then taken on the 260th clk_cfg edge after the release of ``rst_core_n``,
or on the 261st when a synchronizer resolves late. A write waiting with it
goes first, as in any idle cycle. A transaction that has not completed when
``rst_core_n`` is asserted is abandoned without a response.

The fir side of the sample FIFO leaves reset four clk_fir edges after the
core domain, and shows free room on the first clk_fir edge after that. A
complete period that finds no room until then is dropped and counted as the
framing rules say. Taps expected while the core domain was in reset never
arrive and count as overruns.

Bank swap
---------

A bank swap happens inside the fir domain at the check that opens a block
and cannot be requested or delayed through the registers. SWAP_COUNT and
STATUS[2] change on the same clk_fir edge and are synchronized separately,
so a read of one and then the other shortly after a swap may show the new
count with the old bank or the reverse. Both are settled for reads that
start 4 clk_cfg cycles plus 3 clk_fir cycles after the swap. A register
write during a swap takes effect as at any other time. No register write
changes the tap banks.

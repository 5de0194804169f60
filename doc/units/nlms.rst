NLMS unit
~~~~~~~~~

The nlms unit holds the adaptation state of the block and applies the NLMS
steps above once per block. It contains the two weight
RAMs, the subband history RAM, the secondary-path RAM, the error history,
the reference powers and their shift codes. One 16 x 16 multiplier serves
every product, so a complex product ``a * conj(b)`` takes four cycles. The
unit runs on ``clk_core_root`` through its own clock gate and through one
gate for each ring of flip-flops.

Block sequence
^^^^^^^^^^^^^^

A block passes through the states below. ``sb_ready`` is high only in
STREAM.

.. table:: States

   ======== ========================================================================
   State    Action
   ======== ========================================================================
   CLEAR    after ``rst_n``, zeros are written to the 512 words of ``u_wre``,
            ``u_wim`` and ``u_sbhist``, then ``init_done`` rises
   STREAM   subband words are taken, at most one every second cycle
   DRAIN    entered on ``sb_block_done``; waits for the last power update
   RUN      the update of bands 0 to 7, entered only when ADAPT was set
   FLUSH    waits for the last weight write and the last ring rotation
   SERVE    ``wts_ready`` has pulsed; the transform reads the weights until
            ``xform_done``
   ======== ========================================================================

The cycle that takes ``sb_block_done`` also samples ``adapt``, ``mu`` and
``sb_parity`` for the block. The CTRL fields may change at any other time
without effect on the block. ``wts_parity`` holds the sampled parity.

In STREAM a reference word is written to its ``u_sbhist`` word in the
cycle after it is taken, and its
power update (step 1) passes through the multiplier. A microphone word is
shifted into the error ring of its channel. The rings take their position
from the order of the stream and not from ``sb_ch`` and ``sb_band``, so the
stream of every block must hold exactly 64 words in the order of the
interface table. A block of another length leaves the rings out of order
until the next ``rst_core_n``.

In RUN the unit processes the bands in order. For band ``k`` it first forms
the 32 filtered-error terms, ``s``, ``c`` and ``j`` nested in that order,
and then updates the 64 weight words, ``p`` and ``i`` nested in that order.
Step 1 has already run at intake, which gives the same result as the
order of the NLMS steps because the power of a band is used only by that
band. With ADAPT clear the unit goes from DRAIN straight to SERVE. It then
skips the filtered error as well, since only the weight update uses it,
and the outcome is the one that the NLMS steps give.

In SERVE the unit reads ``u_wre`` and ``u_wim`` on port 1 for the
transform. ``wts_rd_valid``, ``wts_rd_re`` and ``wts_rd_im`` follow each
``wts_rd_req`` by exactly 2 cycles. No weight is written in SERVE. A block
offered before ``xform_done`` waits with ``sb_ready`` low. The transform must
give ``xform_done`` for every ``wts_ready``, also for a block that it
abandons, or the unit stays in SERVE.

Pipeline
^^^^^^^^

Every cycle of RUN issues one product phase ``q``. Phases 0 to 3 multiply
``ar * br``, ``ai * bi``, ``ai * br`` and ``ar * bi``, and phases 1 and 3
complete the real part ``ar * br + ai * bi`` and the imaginary part
``ai * br - ar * bi``. A power update uses phases 0 and 1 with ``a = b = x``
and enters at stage 2 from the input register.

.. table:: Pipeline stages, for a product issued in cycle n

   ===== ======= ===================================================================
   Stage Cycle   Work
   ===== ======= ===================================================================
   0     n       sequencer; in phase 0 the read of ``u_spath`` (filtered error) or
                 ``u_sbhist`` (update) on port 1
   1     n+1     control only
   2     n+2     RAM data in the wrapper register; operand select of the error tap,
                 ``f[s]`` or the input register
   3     n+3     operand register; partial products of ``a`` with the four nibbles
                 of ``b``
   4     n+4     sum of the partial products
   5     n+5     sum or difference with the previous product; weight read on port 1
                 in phases 1 and 3
   6     n+6     filtered-error accumulation, ``{g, 0} >>> d``, power difference
   7     n+7     weight sum ``w + ~(g >>> d) + !g[d-1]``, saturation of ``f``, new
                 power and ring shift
   8     n+8     weight write on port 0, saturated to 32 bits on its way
   ===== ======= ===================================================================

The accumulator starts each speaker at ``2**14``, so that ``F + 2**14`` is
formed and ``f`` needs only a shift and a saturation. No stage holds more
than one carry chain, of at most 37 bits, with at most two mux levels ahead
of it. The operand select of stage 2 is four mux levels deep and holds no
adder.

Weight read-modify-write
^^^^^^^^^^^^^^^^^^^^^^^^

The real part of a weight is read from ``u_wre`` port 1 in phase 1 and the
imaginary part from ``u_wim`` in phase 3. If port 1 takes the read at edge
``t``, the wrapper register holds the word from edge ``t+1``, the
unsaturated sum is registered at ``t+2``, and port 0 takes the write at
``t+3``.

The update reads each weight word exactly once per block, in rising
address order within a band, and the transform reads only after
``wts_ready``, which follows the last write. No read therefore falls within
the window of a write to the same word, the bypass of the NLMS section
never acts, and the unit has no bypass path. Assertions in the RTL check every update read against the three
writes in flight, and check that no write is pending in SERVE.

Rings
^^^^^

The error history is held in four rings of 32 complex entries, one per
microphone. Between blocks, entry ``8 * d + 7 - k`` holds ``e[c][k][m-d]``.
Intake shifts the eight new samples of a channel in at entry 0, and the
samples of ``m-4`` leave at entry 31. During RUN all four rings rotate once
after the filtered error of each of bands 0 to 6, so band ``k`` is at
entries 7, 15, 23 and 31 for ``d = 0`` to 3, and 25 times after that of
band 7. The 32 rotations restore the order before the next block. Without
adaptation the rings do not rotate.

``P[r][k]`` is held in a ring of 32 entries of 31 bits, which shifts once
per reference word. Each update closes at most the floor of 1/16 of the gap
between ``P`` and a square sum of at most ``2**31``, so ``P`` stays below
``2**31`` and bit 31 is never set. A second ring holds the shift code
``max(bitlen(P), 24) - 24``, which is therefore 0 to 7. Its entries are
rewritten at every intake, and it rotates once per band in RUN. The shift
``d`` of the four references of a band is formed from the code and MU
before the band's weight updates start.

RAM ports
^^^^^^^^^

.. table:: RAM port use

   ============== ================================================ ==============================================
   RAM            Port 0                                           Port 1 (clk_core_root)
   ============== ================================================ ==============================================
   u_wre, u_wim   clear; weight write, 3 cycles after its read     update read; transform read in SERVE
   u_sbhist       clear; reference write at intake                 update read of ``x[r][k][m-3-i]``
   u_spath        regs on ``clk_cfg`` (``sp_*``)                   filtered-error read of ``S[s][c][k][j]``
   ============== ================================================ ==============================================

Port 0 of ``u_spath`` only passes the ``sp_*`` signals of regs, and
``sp_rdata`` comes from its wrapper register. regs refuses secondary-path
writes while CTRL.ADAPT is set. If ADAPT is cleared during a block's update
and a word is written before the update has read it, that block uses the
old or the new word depending on the order of the two accesses, and the
order is free.

Clocks and reset
^^^^^^^^^^^^^^^^

The unit gate is open in CLEAR, DRAIN, RUN and FLUSH, while a taken word or
a power update is in the pipeline, and in the cycle of a taken word,
``sb_block_done``, ``wts_rd_req``, ``xform_done`` or ``wts_ready`` and for
the two cycles of each read. Each error ring has a gate open while its
channel takes a word or the rings rotate, and the power and code rings have
gates open while they shift. ``busy`` is registered and is high in every
state except STREAM and SERVE, and while a word is in the pipeline.

``rst_n`` resets every register that is read before it is written,
including all ring entries. After its release the unit is in CLEAR.
``sb_ready`` stays low and ``init_done`` rises 512 cycles later.

Cycle counts
^^^^^^^^^^^^

.. table:: Cycles per block

   ============================================== =================================================
   Interval                                       clk_core cycles
   ============================================== =================================================
   clear after ``rst_n``                          512
   intake of one block                            at least 128, one word every second cycle
   ``sb_block_done`` taken to ``wts_ready``,      3,082, that is 8 bands x 96 products x 4 cycles,
   ADAPT set                                      1 in DRAIN and 9 to drain the pipeline; 1 or 2
                                                  more while the last word is in the pipeline
   the same, ADAPT clear                          1 or 2
   ``wts_rd_req`` to ``wts_rd_valid``             2
   ============================================== =================================================

The unit testbench measured 3,082 and 3,083 cycles for the adapting blocks
and 1 or 2 for the others.

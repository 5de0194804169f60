Filterbank unit
~~~~~~~~~~~~~~~

The ``fbank`` unit turns the sample FIFO words of each block into the 64
subband samples of the block (8 channels, bands 0 to 7) and sends them to
``nlms``. It holds the eight delay lines, a period buffer, a fold store and
two pipelined multipliers, all on ``clk_core``. The arithmetic is that of
the Filterbank section above, and ``model/fbank.py`` computes it bit for
bit.

Delay lines
^^^^^^^^^^^

Each channel has a rotating delay line (``fbank_line``) of 64 taps of
16 bits, built as a circular shift register. Tap 0 holds ``x[c][t]`` and
tap ``p`` holds ``x[c][t-p]``. Every tap takes the value of the tap below it
on each clock of the line, and tap 0 takes either the new sample (shift) or
tap 63 (rotation). Tap 0 is therefore the only tap with a multiplexer, and
the line is read only at two fixed points, taps 31 and 63, so no read
multiplexer over the 64 taps is built. The taps are reset to zero
asynchronously by ``rst_n``.

Each line has its own clock gate, enabled for one cycle when a period is
committed (all eight lines shift together) and for the 64 cycles of its own
rotation. In every other cycle its 1,024 flip-flops receive no clock.

Rotation and fold
^^^^^^^^^^^^^^^^^

At the end of a block the unit processes channels 0 to 7 in turn. A
channel starts with its fold pass, which issues one fold term per cycle for
32 cycles and rotates the line once per cycle. At step ``r`` (0 to 31) tap 31
holds ``x[c][t-q]`` and tap 63 holds ``x[c][t-q-32]`` with ``q = 31 - r``,
and the prototype ROM gives ``h[q]`` and ``h[q+32]``. The line then rotates
32 more times, while the band passes run, and is back in place after 64
rotations.

The fold store is a 32-word shift register of 14 bits with its own clock
gate. The fold results enter at word 0 in the order ``u[31]`` to ``u[0]``, so
word ``i`` then holds ``u[i]``. A band pass reads word 31 and rotates the
store once per cycle, so it sees ``q`` from 31 down to 0 and leaves the store
as it found it.

The fold sum needs no saturation in hardware. Every prototype pair has
``h[q] + h[q+32] <= 2046``, so ``|u[q]| <= 8184`` and the 18-bit saturation of
the fold never acts, which lets the store hold 14 bits.

Arithmetic pipeline
^^^^^^^^^^^^^^^^^^^

Both multipliers (``fbank_mult``) take a 16-bit multiplicand and a 14-bit
multiplier and are radix-4 Booth multipliers in two stages: the Booth rows
and a four-level carry-save tree, then the carry-propagate add. The
operands are registered first, and a term reaches the accumulators four
cycles after it is issued.

.. table:: Operands and accumulation

   ============ ========================== ========================== ======================================================
   Pass         Multiplier 0               Multiplier 1               Accumulator
   ============ ========================== ========================== ======================================================
   fold         tap 31 times ``h[q]``      tap 63 times ``h[q+32]``   ``acc_re = p0 + p1 + 2**12``, stored as ``acc_re[26:13]``
   band ``k``   ``twc[j]`` times ``u[q]``  ``tws[j]`` times ``u[q]``  ``2**16`` plus the 32 products, for each part
   ============ ========================== ========================== ======================================================

The twiddle index ``j = k * q mod 32`` is kept in a 5-bit register. It is 0
during a fold pass, decreases by ``k`` at each step of band ``k``, and by one
more at its last step. A band result is ``acc[33:17]`` saturated to 16 bits.
The accumulators are 34 bits wide because ``32 * 8184 * 32767 < 2**33``.

Pass schedule and flow control
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A pass is a fold pass or one band pass, and runs 32 consecutive cycles once
started. Band 0 of a channel starts when the last fold result has entered
the store, four cycles after the fold pass. A pass starts only while at
most one band result is issued and not yet taken on the ``sb`` stream. A
finished band result moves from the accumulators to the ``sb`` registers on
the clock after its last product is added, or later once the ``sb``
registers are free. The start rule guarantees that they are free before the next pass
writes the accumulators, so no result is ever overwritten. With
``sb_ready`` held high no pass waits.

The ``sb`` stream carries the results in channel-major order, ``sb_ch`` and
``sb_band`` counting from 0/0 to 7/7. ``sb_block_done`` is high for the
cycle after the 64th sample is taken, with ``sb_parity`` holding the parity
of the block.

.. table:: Cycles per channel, with ``sb_ready`` high

   ============================== ======
   Step                           Cycles
   ============================== ======
   fold pass                      32
   fold results into the store    4
   band passes, 8 x 32            256
   total                          292
   ============================== ======

The period that ends the block is committed in the cycle after its last
word is popped, and the fold pass of channel 0 starts in the next cycle.
The last band result leaves the pipeline five cycles after its last term.
With ``sb_ready`` high, ``sb_block_done`` therefore comes
``2 + 8 * 292 + 5 = 2,343`` cycles after the pop of the block's last word,
and 2,342 cycles after ``blk_last_pop``. The unit testbench measures 2,342
in its run ``ready100``. Back-pressure on ``sb_ready`` lengthens it.

Sample FIFO words
^^^^^^^^^^^^^^^^^

The unit pops a word (``smp_pop``) whenever ``smp_valid`` is high, except
until its clock has run once after ``rst_n`` is released, while
``fir_rst_in_core_n`` is low, and from the pop of a block's last word until
its last subband sample has been taken.

.. table:: Handling of a popped word

   ============================================ ===================================================
   Word                                         Action
   ============================================ ===================================================
   channel 0                                    stored; opens a new period and discards an open one
   channel 0 with block_start                   also opens a block with the word's parity and
                                                abandons an open block
   next channel of the open period, 1 to 6      stored
   channel 7 of the open period                 stored; the period is complete
   any other word                               closes the open period without committing it
   ============================================ ===================================================

The eight words are held in a period buffer of 8 x 16 flip-flops, one clock
gate per word. A complete period is committed in the next cycle by shifting
all eight lines together. This happens whether a block is open or not. A
complete period counts towards an open block, and the 16th one ends it:
``blk_last_pop`` is high for the cycle after the pop of its channel 7 word,
and the unit computes the block.

While ``fir_rst_in_core_n`` is low the unit closes an open period and
abandons an open block. A block that is already complete is still computed
and sent.

Clock gates and busy
^^^^^^^^^^^^^^^^^^^^

.. table:: Clock gates, all on ``clk_core_root`` with ``scan_en`` as test enable

   ============== ====== ================================================== ============================
   Gate           Count  Enabled while                                      Clocks
   ============== ====== ================================================== ============================
   unit           1      ``busy``                                           control, pipeline, outputs
   period word    8      a word of its channel is popped                    16 flip-flops each
   line           8      a period is committed, or its line rotates         1,024 flip-flops each
   fold store     1      a fold result is written, or a band term is issued 448 flip-flops
   ============== ====== ================================================== ============================

``busy`` is high while ``smp_valid`` is high, while a block is computed or
sent, in the cycles of a period commit and of ``sb_block_done``, and while
``fir_rst_in_core_n`` is low with a period or a block open. A
period that is only partly received does not keep the unit busy, because it
waits on the fir domain, whose next word raises ``smp_valid`` again.

Unit verification
^^^^^^^^^^^^^^^^^

The unit testbench (``tests/unit/fbank/``) offers sample FIFO words to the
unit and compares every subband sample, in order, with ``model/fbank.py``.
Its runner writes the words and the expected samples from the model for
three runs, which differ in seed, in how often ``sb_ready`` is high (100%,
60% and 15% with stretches of 60 low cycles) and in the flip-flops' values
before the first reset (zeros, random values, all ones). Each run has seven
complete blocks, broken periods (a skipped, a repeated and a reordered
channel, and a period cut short by channel 0), words before the first
channel 0, an early block start, fir resets inside a period, between
periods and during a block's computation, full-scale inputs that saturate
both parts of some bands, and a core reset with a word offered in its
first cycle. The testbench also checks ``blk_last_pop``, ``sb_block_done``,
``sb_parity``, that no word is popped during a reset or a block's
computation, that a sample waiting on ``sb_ready`` holds, and that
``busy`` falls at the end.

FIR filter and tap loader units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``fir`` unit takes the sample port, frames the periods, writes the
references into the fullband history, runs the 128-cycle burst of eight MAC
lanes and drives the anti-noise port. It also pushes complete periods into
the sample FIFO, counts blocks and raises the swap check. The ``tapload``
unit reads the tap FIFO, writes each set into the idle bank of the four tap
RAMs and swaps the banks at the check. Both units run on ``clk_fir``, and
their arithmetic is that of the FIR filter section above.

``fir`` has the parameter ``LANES``. Only the value 8 is built, for the
reasons given in the size section, and any other value stops elaboration.

Clocks and activity
^^^^^^^^^^^^^^^^^^^

The capture registers of ``smp_in_data`` and ``smp_in_ch`` are clocked by
their own gate on ``clk_fir_aon``, enabled by ``smp_in_valid`` itself. The
valid bit is registered on ``clk_fir_aon`` as ``capture_valid``, which is
``smp_in_valid`` while ``init_done`` is high. A word offered in cycle ``t``
is therefore accepted at the edge that ends cycle ``t`` and processed one
edge later. All other state of each unit is clocked by the unit's own gate
below ``clk_fir_root``. The RAM wrappers take ``clk_fir_root`` and gate
their ports themselves. A RAM port gate passes the edge of each access of
its port and, after a read, the next edge, which captures the data. Every
clock gate of the fir domain, the RAM port gates with them, is also held
open through its test enable, ``scan_en | ~fir_rst_n``, in shift and while
the domain's own reset is asserted, so that every register takes its reset
on a clock edge. A RAM port gate passes no other edge.

.. table:: Busy terms

   ======= ================================================================================
   Unit    ``busy`` is high while
   ======= ================================================================================
   fir     ``capture_valid``, ``init_done`` low, a burst or muted output running,
           ``smp_push`` or ``anc_out_valid`` high
   tapload clearing, ``tw_en``, ``tap_pop`` or ``swap_check`` high, or ``tap_valid`` high
           while no complete set waits
   ======= ================================================================================

A complete set that waits for its swap leaves ``tapload`` idle even with
words in the tap FIFO. The check pulse from ``fir`` restarts its clock.

Reset and initialization
^^^^^^^^^^^^^^^^^^^^^^^^

All control state of both units is reset asynchronously by ``rst_n``.
Registers that are always written before they are read (capture data,
period buffer, lane pipelines, speaker sum, RAM read registers) have no
reset. After ``rst_n`` is released both units clear their RAMs through
port 0 at the same time.

- ``fir`` writes zero to the 256 words of ``u_hist``, one word a cycle.
- ``tapload`` writes zero to both halves of all 256 words of the four tap
  RAMs through ``tw_*``, 2,048 writes in the order word, half, RAM, and
  raises ``init_done`` at the edge at which the last write is taken.
- ``fir`` raises ``init_done`` at the first edge that sees its own clear
  done and ``tap_init_done`` high, 2,050 edges after the release.

Words offered before ``init_done`` is high are ignored and not counted. The word offered in the first cycle in
which ``init_done`` is high is accepted.

Framing
^^^^^^^

The framing state is a flag ``period_good`` and the next expected channel
``next_ch``. A good period with ``next_ch`` at 0 is complete and waits for
the next channel 0. After a reset the flag is low, so every word before the
first channel 0 is ignored.

.. table:: Framing, one accepted word

   ========================= =============================== =====================================
   State                     Word                            Action
   ========================= =============================== =====================================
   any                       channel 0                       open a period, ``next_ch`` = 1; if a
                                                             good period was open and not
                                                             complete, count a drop
   good, ``next_ch`` = c     channel c, c not 3 or 7         store the word, advance ``next_ch``
   good, ``next_ch`` = 3     channel 3, no burst running     store, start the burst and the
                                                             history write, advance
   good, ``next_ch`` = 3     channel 3, burst running        mark bad, count a drop
   good, ``next_ch`` = 7     channel 7                       store; push the period if
                                                             ``smp_space`` is high, else count a
                                                             drop
   good                      any other channel               mark bad, count a drop
   bad                       other than channel 0            ignore
   ========================= =============================== =====================================

A word other than channel 0 after a complete period therefore starts a bad
period and is counted once, like a period that lost its channel 0. A period
that goes bad after its channel 3 has still written the history and sent
its two samples. ``DROP_COUNT`` is ``drop_count``, 16 bits, wrapping, and
advances at most once a cycle.

The burst runs from the edge after channel 3 is accepted to the edge that
drives speaker 1, which is 137 edges after the acceptance (4 while muted).
A channel 3 accepted fewer than 137 edges after the last accepted channel 3
(4 edges if that one was muted) marks its period bad.

Each accepted word is rounded to its stored 16-bit form and written into
slot ``ch`` of the eight-word period buffer, but only when it is in order.
A complete period leaves in the eight cycles after its channel 7 is
processed, as ``{block_start, parity, ch, data}`` words 0 to 7 on
``smp_push`` and ``smp_wdata``. The next period's word ``j`` is written at
the earliest one cycle after slot ``j`` was pushed, so periods can follow
each other without a gap.

Blocks and the swap check
^^^^^^^^^^^^^^^^^^^^^^^^^

``fir`` counts pushed periods modulo 16. When the sixteenth period of a
block is pushed the parity toggles and a check becomes due.

The check is made at the first channel 3 after that which is in order in a
good period and starts a burst or a muted output, at most once per block.
``swap_check`` is high in the cycle after channel 3 is processed, with
``swap_parity`` the parity of the new block and ``swap_expected`` high when
at least two blocks have been completed since the reset, that is when the
block two before the new one was completed. No check is made for block 0.

``block_parity`` is the parity of the block whose periods are being
received, and ``check_due`` is high from the push of a block's sixteenth
period until its check.

Burst and pipeline
^^^^^^^^^^^^^^^^^^

Edge ``E0`` accepts channel 3. The history write of references 0 and 1 is
presented combinationally from the framing decision, so ``u_hist`` takes it
at ``E1``. ``wp`` counts history writes modulo 128.

.. table:: Burst schedule, delay k = 0 to 127

   ============= ==========================================================================
   Edge          Event
   ============= ==========================================================================
   ``E0``        channel 3 captured
   ``E1``        ``u_hist`` port 0 writes references 0 and 1 at word ``wp``; channel 3
                 stored in the period buffer; ``swap_check`` raised
   ``E2``        ``u_hist`` port 0 writes references 2 and 3 at word ``128 + wp``;
                 ``tapload`` updates ``active_bank``
   ``E3 + k``    ``u_hist`` port 0 reads word ``wp - k``, port 1 word ``128 + wp - k``
                 (modulo 128), and the four tap RAMs read word ``128 * active_bank + k``
                 on port 1
   ``E4 + k``    read data registered in the RAM wrappers
   ``E5 + k``    Booth rows reduced to sum and carry, registered
   ``E6 + k``    32-bit product registered
   ``E7 + k``    40-bit lane accumulators updated (loaded at k = 0)
   ``E135``      speaker 0 sum of lanes 0, 2, 4, 6 registered
   ``E136``      speaker 0 on ``anc_out_*``; speaker 1 sum of lanes 1, 3, 5, 7 registered
   ``E137``      speaker 1 on ``anc_out_*``
   ============= ==========================================================================

While ``mute`` is high at ``E1`` the reads are skipped, the history is still written, and both
samples are sent as zero at ``E3`` and ``E4``. ``mute`` is sampled once per
period, so a change during a burst takes effect with the next period.

Each lane multiplies the 16-bit history sample of its reference by its
16-bit tap. The sample is radix-4 Booth encoded once per reference and the
encoding drives both lanes of that reference. The eight signed rows are
reduced by a four-level carry-save tree to two 32-bit rows in the first
stage, and the second stage adds them. The accumulator takes
``(first ? 0 : acc) + product`` with one 40-bit adder in its loop.

The speaker sums share one adder. Four lane values and the rounding
constant 64 are reduced by three carry-save levels and one 42-bit adder,
and only bits 41 to 7 are kept. The output is ``sat(rnd(sum, 7), 24)`` from
those bits. The lanes keep their values from ``E134`` until the next burst.

Tap loader
^^^^^^^^^^

``tapload`` holds a set in one of three states: hunting for a first-tap
flag, filling, and complete. It is hunting after a reset, after a check
that swaps in or abandons its set, and after a late set is abandoned. Tap
``k`` of pair ``p`` goes to the RAM and half that the bank swap rules give,
at word ``128 * (1 - active_bank) + k`` of the idle bank, one cycle after
the word is taken.

.. table:: Tap words

   =========== ======================= ==========================================================
   State       Word                    Action
   =========== ======================= ==========================================================
   any         first-tap flag          write tap 0, set the set's parity from the word, filling
   filling     no flag                 write the next tap; after tap 1,023 the set is complete,
                                       or abandoned if ``block_parity`` equals its tag while
                                       ``check_due`` is low
   hunting     no flag                 drop
   complete    (none taken)            wait for the check
   =========== ======================= ==========================================================

``tap_pop`` is registered. It is raised for one cycle after a cycle in
which ``tap_valid`` was high, ``tap_pop`` was low and no complete set
waited, so a word is taken at most every other cycle and a set takes at
least 2,048 cycles. A word is taken at an edge where
``tap_pop`` and ``tap_valid`` are both high. Only the first word's parity
tags a set.

The check is processed at the edge that ends the ``swap_check`` cycle.

.. table:: Check with parity q

   ===================================== ================================================
   Idle bank                             Result
   ===================================== ================================================
   complete set tagged q                 banks swap, ``swap_count`` advances
   anything else, ``swap_expected`` high ``overrun_count`` advances
   anything else, ``swap_expected`` low  nothing is counted
   ===================================== ================================================

A set tagged ``q`` that was not swapped in is abandoned, and the rest of
its words are dropped until the next first-tap flag. A set tagged with the
other parity, complete or still being written, is kept for the next check.
A word taken at the check edge is handled in the new state. No word is
taken while a complete set waits, so a swap never meets a write. Both
counters are 16 bits and wrap.

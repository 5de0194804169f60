ANC block specification
=======================

The ANC block is the active road-noise canceller of the SoC. Four
accelerometer references and four cabin microphones arrive at 4 kHz on one
sample port, and a zero-latency FIR filter drives two door speakers. A
delayless subband NLMS adapts the FIR taps in the background. The block is
one flat level in sky130hd, with top module ``anc``. It contains nine kit
SRAMs, and every SRAM figure in this document rests on the kit's typical-only
SRAM models, so it is an estimate.

Data flow
---------

.. table:: Units

   ======= ======== ==================================================== ===============================================
   Unit    Clock    Function                                             Storage
   ======= ======== ==================================================== ===============================================
   fir     clk_fir  sample port, framing, history, MAC lanes, output     tap RAM x4, fullband history RAM
   tapload clk_fir  tap FIFO reader, idle-bank writes, swap, overrun     flip-flops
   cdc     both     sample FIFO, tap FIFO, status and config sync        flip-flops, Gray pointers
   fbank   clk_core polyphase analysis, 32 bands, decimation 16          delay lines of 8 x 64 x 16 bits, fold store
   nlms    clk_core reference power, filtered error, weight update       weight RAM x2, subband history RAM, secondary-path RAM, error history
   xform   clk_core weight stacking, 8-point FFTs, 128-point inverse FFT 64 complex words in flip-flops
   regs    clk_cfg  AXI4-Lite slave, registers, interrupt                flip-flops
   clkrst  all      OCCs, clk_cfg gate, root gates, reset synchronizers  flip-flops
   ======= ======== ==================================================== ===============================================

A sample period carries eight words, channel 0 first. Channels 0 to 3 are
the references and channels 4 to 7 the microphones. The FIR filter runs as
soon as the fourth reference of a period has been accepted and sends
speaker 0 and then speaker 1 on the output port. Complete periods also cross
the sample FIFO to clk_core. The filterbank produces one complex sample per
band and channel every 16 periods, NLMS updates the subband weights, and the
transform rebuilds the 1,024 fullband taps, which cross the tap FIFO and are
written into the idle tap bank.

Number formats
--------------

All values are two's complement. ``sat(v, n)`` clips ``v`` to an ``n``-bit
signed range. ``rnd(v, s)`` is ``(v + 2**(s-1)) >> s`` with an arithmetic
shift, and ``rnd(v, 0)`` is ``v``. Python's ``>>`` on integers gives exactly
this shift, and the reference model (``model/``) uses it throughout.

.. table:: Formats

   ================================== ======= ==========================================
   Quantity                           Bits    Definition
   ================================== ======= ==========================================
   port sample ``x24``                24      from ``smp_in_data``
   stored sample ``x``                16      ``sat(rnd(x24, 8), 16)``
   FIR tap ``w``                      16      Q1.15
   lane accumulator                   40      sum of 128 products ``x * w``
   anti-noise sample                  24      ``sat(rnd(sum of the 4 lanes of a speaker, 7), 24)``
   subband sample                     16+16   real and imaginary, Q1.15
   secondary-path tap                 16+16   real and imaginary, Q1.15
   subband weight                     32+32   real and imaginary, value times 2**24
   reference power                    32      unsigned
   ================================== ======= ==========================================

Sample framing
--------------

The fir unit accepts one word in every clk_fir cycle in which
``smp_in_valid`` is high. Framing follows these rules.

- A word on channel 0 always opens a new period.
- The words of a period must arrive as channels 0, 1, 2, ..., 7. A word on
  any other channel marks the period bad. The rest of a bad period is
  ignored until the next channel 0.
- A period that is bad, or that is cut short by the next channel 0, is
  dropped and counted once in ``DROP_COUNT``.
- After a reset, and until the tap and history RAMs have been cleared, words
  are ignored and not counted. Words before the first channel 0 are ignored
  and not counted.
- The references of a period are written to the fullband history and the
  FIR filter runs once channel 3 of a period that is good so far has been
  accepted. A period that later fails on a microphone channel has still
  produced its two anti-noise samples.
- A period is complete when channel 7 arrives in order. Only complete
  periods are pushed into the sample FIFO and counted towards a block.
- Channel 3 of the next period must not arrive earlier than 160 clk_fir
  cycles after channel 3 of the previous one. A channel 3 that arrives while
  the previous burst is still running marks its period bad.
- A complete period that finds fewer than eight free words in the sample
  FIFO is dropped and counted in ``DROP_COUNT``.

Blocks and the bank swap
------------------------

The fir unit counts complete periods. Sixteen complete periods form a
block. Blocks are numbered from 0 after each ``rst_fir_n``, and the block
parity is the block number modulo 2. The first channel-0 word pushed for a
block carries the block-start flag, and every word carries the parity of its
block.

The core side treats a block-start flag as the start of a block. Once it
has received 16 complete periods after a block-start flag, it computes the
subband samples, updates the weights, and sends the 1,024 taps of that block
through the tap FIFO, tagged with the block's parity. The first tap carries
the first-tap flag. A block-start flag that arrives before 16 periods have
been received abandons the partial block.

The taps computed from block ``b`` are written into the idle bank during
block ``b+1`` and swap in at the check that opens block ``b+2``. The check
is made when channel 3 of the first period after a completed block is
accepted, before that period's burst. At the check for a block of parity
``q`` the following happens.

- If the idle bank holds a complete set tagged ``q``, the banks swap and
  ``SWAP_COUNT`` advances.
- If block ``b`` was completed (all 16 periods were pushed) and no complete
  set tagged ``q`` is in the idle bank, the swap is skipped and
  ``OVERRUN_COUNT`` advances.
- A set tagged ``q`` that is still being written is late. It is abandoned,
  and tap FIFO words are then dropped until the next first-tap flag.
- A set tagged with the other parity, complete or still being written, is
  kept for the next check. When the words of a period arrive together, the
  taps of block ``b`` are complete before the check that opens block
  ``b+1``, and they wait there for their own check.

tapload takes no tap of a later set while a complete set waits for its
swap, so the tap FIFO holds the transform back. A first-tap flag received
while a set is partly written restarts the set at tap 0. Taps arrive in the
order pair 0 to 7, tap 0 to 127, where pair ``p = 2r + s`` joins reference
``r`` and speaker ``s``. Tap ``k`` of pair ``p`` is written to tap RAM
``r``, word ``128 * bank + k``, bits ``16 * s + 15`` to ``16 * s``.

FIR filter
----------

For period ``n`` and speaker ``s`` the filter computes

``y[s][n] = sat(rnd(sum over r = 0..3 and k = 0..127 of w[r][s][k] * x[r][n-k], 7), 24)``

where ``x[r][n-k]`` is the stored reference ``k`` periods back in the
fullband history and ``w`` is the active bank. History before the last reset
reads as zero. The sum over ``k`` of each lane is a 40-bit accumulator and
the four lanes of a speaker are added exactly, so the only rounding is the
final one.

The lane map at 8 lanes is lane ``2r + s``. The fullband history holds
references 0 and 1 at words 0 to 127 (bits 15:0 and 31:16) and references 2
and 3 at words 128 to 255, as 128-deep rings indexed by the period number
modulo 128. One read of port 0 and port 1 gives the four samples of one
delay ``k``, and one read of the four tap RAMs on port 1 gives the eight taps
of that delay.

Latency is counted from the rising clk_fir edge that accepts channel 3 of a
period to the edge on which ``anc_out_valid`` is driven high for speaker 1.
It is at most ``ceil(1024 / LANES) + 12`` cycles, 140 at 8 lanes. Speaker 0
(``anc_out_ch`` low) is sent in the cycle before speaker 1.

While ``CTRL.MUTE`` is set the burst is skipped and both samples are sent
as zero, 4 cycles after channel 3 is accepted.

.. include:: units/fir.rst

Filterbank
----------

The prototype filter has 64 taps,

``h[i] = round(2048 * (0.5 - 0.5 * cos(2 * pi * (i + 0.5) / 64)) * sinc((i - 31.5) / 32))``

with ``sinc(t) = sin(pi t) / (pi t)`` and Python's ``round``. The table is
generated by ``model/fbank_coeffs.py``.

Each channel ``c`` has a delay line of the last 64 stored samples,
``x[c][t]`` to ``x[c][t-63]``. The words of a period are held until
channel 7 arrives, and then all eight lines shift together. After a reset
the core side ignores words until a channel 0, and a period cut short by
another channel 0 or by a fir reset is discarded. Every complete period
shifts the lines, also before the first block-start flag. At the end of each block (after its 16th
period), for every channel, the fold is

``u[q] = sat(rnd(h[q] * x[c][t-q] + h[q+32] * x[c][t-q-32], 13), 18)`` for ``q = 0..31``

and the subband sample of band ``k = 0..7`` is

``X[k] = sat(rnd(sum over q of u[q] * tw[k*q mod 32], 17), 16)``

computed separately for the real part with ``twc[j] = round(32767 * cos(2 * pi * j / 32))``
and the imaginary part with ``tws[j] = round(-32767 * sin(2 * pi * j / 32))``.
The delay lines start at zero after ``rst_core_n``.

.. include:: units/fbank.rst

NLMS
----

Let ``m`` be the subband sample index (one per block), ``x[r][k][m]`` the
subband reference, ``e[c][k][m]`` the subband error of microphone ``c``
(channel ``4 + c``), and ``S[s][c][k][j]`` (``j = 0..3``) the secondary-path
model from speaker ``s`` to microphone ``c`` in band ``k``. For every band
``k`` at block ``m`` the NLMS unit does the following, in this order.

1. Reference power, for each ``r``:
   ``P[r][k] = P[r][k] + ((xr*xr + xi*xi - P[r][k]) >> 4)``, where the
   difference is signed and the result is kept to 32 bits unsigned.
2. Filtered error, for each speaker ``s``:
   ``F = sum over c = 0..3 and j = 0..3 of conj(S[s][c][k][j]) * e[c][k][m-3+j]``,
   ``f[s] = sat(rnd(F, 15), 16)`` for the real and imaginary parts.
3. Weight update, for each pair ``p = 2r + s`` and tap ``i = 0..7``:
   ``g = f[s] * conj(x[r][k][m-3-i])`` (each part exact, at most 33 bits),
   ``L = max(bitlen(P[r][k]), 24)``, ``d = L + MU - 24``,
   ``W[p][k][i] = sat(W[p][k][i] - rnd(g, d), 32)`` for each part.

``bitlen`` is the position of the highest set bit plus one (0 for 0), and
``MU`` is ``CTRL.MU``. Step 1 and the history writes run in every block.
Steps 2 and 3 run only while ``CTRL.ADAPT`` is set, since the filtered error
is used by nothing else; otherwise the weights keep their values and the
taps are rebuilt from them.
References and errors older than the last ``rst_core_n`` read as zero, and
weights and powers start at zero.

Weight RAM word ``64 * p + 8 * k + i`` holds ``W[p][k][i]``, real part in
``u_wre`` and imaginary part in ``u_wim``. Subband history word
``128 * r + 16 * k + (m mod 16)`` holds ``x[r][k][m]``, real part in bits
15:0. Secondary-path RAM word ``32 * (4 * s + c) + 4 * k + j`` holds
``S[s][c][k][j]``, real part in bits 15:0. The read-modify-write of a weight
reads on port 1 and writes on port 0 three cycles later. A read of the same
word within that window takes the value being written.

.. include:: units/nlms.rst

Transform
---------

For each pair the transform takes the 8 bands of 8 complex weights and
rebuilds 128 real taps.

1. 8-point FFT per band: ``V[k][l] = sum over i of W[p][k][i] * exp(-2j pi i l / 8)``.
2. Stacking into a 128-bin spectrum: for bin ``b = 0..29``,
   ``kb = (b + 2) // 4`` and ``F[b] = V[kb][(b - 4 * kb) mod 8]``. Bins 30
   to 64 are zero, ``F[0]`` is taken as its real part, and
   ``F[128 - b] = conj(F[b])``.
3. Inverse FFT: ``tap[n] = sum over b of F[b] * exp(2j pi b n / 128) / 128``,
   which is real.

The fixed-point arithmetic of these steps is given in the transform section
below, and ``model/xform.py`` implements it bit for bit.

.. include:: units/xform.rst

.. include:: units/interfaces.rst

Tap FIFO and sample FIFO
------------------------

.. table:: FIFO words

   =========== ===== ==================================================== ======
   FIFO        Bits  Fields                                               Depth
   =========== ===== ==================================================== ======
   sample      21    block_start, parity, ch[2:0], data[15:0]              16
   tap         18    parity, first, tap[15:0]                              16
   =========== ===== ==================================================== ======

Both FIFOs use Gray-coded pointers with two-stage synchronizers. Both are
cleared when either side is reset, through a synchronized copy of the other
side's reset.

Resets and initialization
-------------------------

``rst_core_n`` resets the core and cfg domains and ``rst_fir_n`` the fir
domain. Each is asserted asynchronously and released through a two-stage
synchronizer in each domain that it resets. In test mode the synchronizers
are bypassed.

After ``rst_fir_n`` is released, the fir domain writes zeros to all 256
words of the four tap RAMs and of the fullband history before it accepts a
sample. Bank 0 is then active. After ``rst_core_n``, the core domain writes
zeros to the weight RAMs and the subband history, and the cfg domain writes
zeros to the secondary-path RAM. AXI4-Lite ready outputs stay low during the
reset and until that clear has finished.

.. table:: What a reset of one domain does to the other

   ============= =====================================================================
   Reset         Effect on the other domain
   ============= =====================================================================
   rst_fir_n     Both FIFOs are cleared. The core abandons a partial block and the
                 transform abandons the block it is working on. Registers, weights,
                 powers and the delay lines keep their values.
   rst_core_n    Both FIFOs are cleared. tapload abandons a partly written set. The
                 FIR filter keeps its active bank and history. Its anti-noise
                 samples are zero until CTRL.MUTE, which resets to 1, is cleared.
                 Expected sets that never arrive count as overruns.
   ============= =====================================================================

Clocks, modes and test
----------------------

.. include:: units/clocking.rst

Power
-----

.. include:: units/power.rst

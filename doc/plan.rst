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
  FIFO is dropped and counted in ``DROP_COUNT``. In steady adapting
  operation no complete period finds the FIFO full while periods are at
  least 918 clk_fir cycles apart, and from 955 cycles on every block's taps
  also swap in at their check. The last tap of a block is written 16,230
  clk_fir cycles after channel 3 of its last period, and the check that
  swaps it in comes 17 periods after that channel 3 (measured on the RTL
  with ``tests/blocks/spacing_sweep.py``).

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
block ``b+1`` and swap in at the check that opens block ``b+2``. After a
completed block, the check is made at the first channel 3 which is in order
in a good period and starts a burst or a muted output, before that burst.
At the check for a block of parity ``q`` the following happens.

- If the idle bank holds a complete set tagged ``q``, the banks swap and
  ``SWAP_COUNT`` advances.
- If block ``b`` was completed (all 16 periods were pushed) and no complete
  set tagged ``q`` is in the idle bank, the swap is skipped and
  ``OVERRUN_COUNT`` advances.
- A set tagged ``q`` that is still being written is late. It is abandoned,
  and tap FIFO words are then dropped until the next first-tap flag.
- A set tagged with the other parity, complete or still being written, is
  kept for the next check. This happens only when the idle bank was free
  before that check, after a reset or an abandoned set.

tapload takes no tap of a later set while a complete set waits for its
swap, so the tap FIFO holds the transform back. A set that completes while
the block being received has the set's parity and has had its check comes
from two blocks before. Its own check has passed, and it is abandoned as
it completes. Every set that waits complete therefore waits for the next
check of its parity, and the core can take the periods that this check
needs, because it has finished the block that the set came from. No wait
between tapload, the transform, NLMS and the filterbank can then last
beyond that check.

A first-tap flag received while a set is partly written restarts the set
at tap 0. Taps arrive in the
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
shifts the lines, also before the first block-start flag. At the end of
each block (after its 16th period), for every channel, the fold is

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

1. 8-point FFT per band of the turned conjugate weights:
   ``V[k][l] = sum over i of conj(W[p][k][i]) * (-1)**(k i) * exp(-2j pi i l / 8)``.
   The conjugate and the sign are needed because band ``k`` of the filterbank
   is centred on ``-2 pi k / 32`` and turns by ``(-1)**k`` from one block to
   the next. For ``l = -2..1``, ``V[k][l mod 8]`` is then the response of
   the fullband filter at bin ``4 k + l``, and step 2 takes these points.
2. Stacking into a 128-bin spectrum: for bin ``b = 0..29``,
   ``kb = (b + 2) // 4`` and ``F[b] = V[kb][(b - 4 * kb) mod 8]``. Bins 30
   to 64 are zero, ``F[0]`` is taken as its real part, and
   ``F[128 - b] = conj(F[b])``.
3. Inverse FFT: ``tap[n] = sum over b of F[b] * exp(2j pi b n / 128) / 128``,
   which is real.

The fixed-point arithmetic of these steps is given below, and
``model/xform.py`` implements it bit for bit.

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
                 transform abandons the block it is working on. A block that is
                 complete when rst_fir_n is asserted still updates the weights, and
                 none of its taps are sent. Registers, weights, powers, the
                 filterbank delay lines and the subband reference and error
                 histories keep their values.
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

Always-on budget
~~~~~~~~~~~~~~~~

The cells that stay clocked in idle are counted below, with energies read
from the kit's tt Liberty. A flip-flop whose data does not change draws
about 47 fJ a cycle through its clock pin, and a closed clock gate about
40 fJ. Besides the logic in the table above, the reset synchronizers of
every always-on clock are clocked in idle, as the always-on logic of the
clocking section lists. The open functional gate and the OR of each OCC,
the port buffers and the always-on clock wires come on top and are not
counted here.

.. table:: Always-on cells in idle, clock pins only, at tt

   ======== ========== =================================== ====================================== ============== =====
   Clock    Rate       Flip-flops                          Clock-gate cells                       Energy a cycle Power
   ======== ========== =================================== ====================================== ============== =====
   clk_core 84 MHz     8: divider, wake synchronizer (2),  4: OCC register gate, functional gate, 536 fJ         45 uW
                       reset synchronizer (2), fir reset   root gate, cfg gate
                       copy (3)
   clk_cfg  42 MHz     2: reset synchronizer               4: regs, AXI4-Lite valid samples, cdc, 254 fJ         11 uW
                                                           ``u_spath`` port 0
   clk_fir  73.728 MHz 7: wake synchronizer (2), reset     5: OCC register gate, functional gate, 529 fJ         39 uW
                       synchronizer (2), core reset copy   root gate, capture gate, valid gate
                       (3)
   total               17                                  13                                                    95 uW
   ======== ========== =================================== ====================================== ============== =====

The cells alone come to about 95 uW, and the twelve flip-flops of the reset
synchronizers and of the two cross-domain copies (a catch flop and a
two-stage synchronizer each, clocking unit, Resets) take about 41 uW of it.
Release 1.0 also clocked the four valid samples of the sample and AXI4-Lite
ports in idle, with the balancing
chains that held them to their ports' mean arrival. Each now sits behind a
gate that its valid or its own value opens (92 uW of cells in 1.0). The
open functional gate and the ORs of each OCC, the port buffers, the
``cfg_clk`` alignment cells and the always-on clock wires come on top and
are not counted here. The workload of the release runs draws about
1.2 mW at tt, so the idle ratio's 15% allows about 180 uW in idle.

Latency and throughput
----------------------

FIR latency
~~~~~~~~~~~

The burst schedule of the fir unit gives the latency edge by edge, counted
from edge ``E0``, which accepts channel 3.

.. table:: FIR latency at 8 lanes

   ============ ===== ===============================================================
   Edges        Count Work
   ============ ===== ===============================================================
   E1, E2       2     history writes of references 0 and 1, then 2 and 3
   E3 to E130   128   reads of delays 0 to 127
   E131 to E134 4     read register, Booth rows, product and accumulator of delay 127
   E135 to E137 3     speaker 0 sum, speaker 0 out with the speaker 1 sum,
                      speaker 1 out
   total        137
   ============ ===== ===============================================================

Speaker 1 is driven 137 edges after channel 3 is accepted, 3 cycles inside
the limit of ``ceil(1024 / 8) + 12 = 140``. The 128 read edges cannot be
shortened in this architecture, because the fullband history gives four
samples a cycle. The top-level testbench reports the largest latency of a
run as ``FIGURE latency_cycles`` in every run that sends samples.

Adaptation time
~~~~~~~~~~~~~~~

``block_cycles`` runs from ``blk_last_pop`` to the last tap push of the
block, as the transform unit defines it. Its limit is 16 sample periods,
336,000 clk_core cycles at 4 kHz. It counts edges of the root-gated clock,
so a wait with the core clock stopped (the swap wait below) is not in the
figure, and the figure can fall short of the time by up to one sample
period. The limit holds with that period added. The work of the three core units was
measured by their unit testbenches, and the two waits are derived.

.. table:: Cycles from the end of a block to its last tap push

   ================================================== =================== ======================================
   Step                                               clk_core cycles     Source
   ================================================== =================== ======================================
   filterbank, ``blk_last_pop`` to ``sb_block_done``  2,342               fbank unit testbench, run ``ready100``
   NLMS, ``sb_block_done`` to ``wts_ready``, adapting 3,082               nlms unit testbench, 3,082 and 3,083
   transform, ``wts_ready`` to the last tap push      11,954              xform unit testbench, run ``plain``
   work of one block                                  17,378              sum
   wait for the swap that frees the idle bank         at most 21,000      one sample period
   tap writes after the swap                          at most about 2,330 2,048 clk_fir cycles
   bound                                              about 40,700        sum
   ================================================== =================== ======================================

In steady operation the set of the previous block occupies the idle bank
until the check that opens the next block. That check comes less than one
sample period after ``blk_last_pop``, and until then the tap FIFO fills and
holds the transform back. After the swap ``tapload`` takes one tap every
two clk_fir cycles, which is slower than the transform pushes them in its
tap phases, so the writes can lengthen the block by at most the 2,048
clk_fir cycles of one set. The bound is about an eighth of the limit. The
workload run of the top-level testbench reports the measured value as
``FIGURE block_cycles``.

Size
----

The first synthesis with the flow's settings gives 90,823 cells with about
0.89 mm2 of standard-cell area. Those settings map adders for speed, with
carry-lookahead adders in place of the ripple adders that miss the 84 MHz
stage, and they keep the hierarchy, so that equal pipeline registers of
different lanes are not merged. The units were also synthesized alone with
Yosys and ABC on the ss Liberty during their unit work.

.. table:: Cell counts

   ========================== ===================== ===========================
   Unit                       Planned               Unit synthesis
   ========================== ===================== ===========================
   fir                        6,500                 11,984
   tapload                                          313
   fbank                      13,500                12,212
   nlms                       9,000                 10,045
   xform                      6,000                 9,186
   cdc                        1,500                 1,909
   regs                       2,000                 624
   clkrst                     800 with the wrappers not synthesized alone
   total                      39,300                46,273 for the units listed
   whole block, flow settings                       90,823
   ========================== ===================== ===========================

The plan carried about 38,000 cells as placed, and no lane count within the
architecture comes near it. ``LANES`` stays at 8. The four history samples
and eight taps of one read feed exactly the lanes ``2r + s``, so 6 or 7
lanes would need a buffer and a crossbar between the RAMs and the lanes,
and two lanes fewer would save less than a quarter of the 11,984 cells of
fir. More than 8 lanes cannot be fed, because ``u_hist`` gives four samples
a cycle and each sample feeds two products, so 1,024 products take at
least 128 cycles. A faster burst would need a second history macro, which
the requirements do not provide. The planned size is therefore corrected
to the synthesized count, and the design is neither padded nor cut to meet
a count. The count as placed, with tree, port and repair buffers, will come
from the flow's first placed run.

Floorplan
---------

Outline
~~~~~~~

The core is sized for 46% starting utilization, counting standard cells,
taps and macros over the core area, in a 1.3:1 rectangle wider than tall.

.. table:: Core outline from the first synthesis

   =============================================================== ==============
   Quantity                                                        Value
   =============================================================== ==============
   standard-cell area                                              about 0.89 mm2
   macros, six of 479.78 x 397.5 um and three of 683.1 x 416.54 um 2.00 mm2
   total cell area                                                 about 2.89 mm2
   core area, total / 0.46                                         6.28 mm2
   core width, ``sqrt(1.3 * area)``                                2,858 um
   core height, width / 1.3                                        2,198 um
   =============================================================== ==============

Tap cells are added at floorplan, one site in every 28 um of free row, and
count as cells. The flow's floorplan step charges them to the cells before
it sizes the core, which makes the core about 2.5% larger, near 2,894 x
2,226 um. The outline is fixed at RTL freeze from the flow's first placed
run.

Macros
~~~~~~

The macros stand in two rows, 50 um inside the south and north core edges
so that their port 0 pins can be reached, with 60 um channels between
macros and 60 um edge strips at both ends of each row. Read data and the
read clock (``dout1``, ``clk1``) are on the north edge of a macro and the
read addresses on its east and south edges. The south row is therefore
upright (R0 or MY) and the north row mirrored (MX or R180), so that read
data faces the central band, and of each pair the orientation that brings
``clk1`` nearer its domain's clock root is taken.

.. table:: Macro placement

   ====================== ================================= ======================= ====================
   Instance               Macro                             Row                     Domain
   ====================== ================================= ======================= ====================
   ``u_tap0``, ``u_tap1`` sky130_sram_1kbyte_1rw1r_32x256_8 south, west half        clk_fir
   ``u_wre``, ``u_wim``   sky130_sram_2kbyte_1rw1r_32x512_8 south, east half        clk_core
   ``u_tap2``, ``u_tap3`` sky130_sram_1kbyte_1rw1r_32x256_8 north, west half        clk_fir
   ``u_sbhist``           sky130_sram_2kbyte_1rw1r_32x512_8 north, east half        clk_core
   ``u_spath``            sky130_sram_1kbyte_1rw1r_32x256_8 north, east end         clk_core and clk_cfg
   ``u_hist``             sky130_sram_1kbyte_1rw1r_32x256_8 central band, west half clk_fir
   ====================== ================================= ======================= ====================

.. table:: Row widths against the 2,858 um core

   ===== ======================================================= =========== ======
   Row   West to east                                            Width       Spare
   ===== ======================================================= =========== ======
   south strip 60, ``u_tap0`` 479.78, 60, ``u_tap1`` 479.78, 60, 2,625.76 um 232 um
         ``u_wre`` 683.10, 60, ``u_wim`` 683.10, strip 60
   north strip 60, ``u_tap2`` 479.78, 60, ``u_tap3`` 479.78, 60, 2,562.44 um 295 um
         ``u_sbhist`` 683.10, AXI gap 200, ``u_spath`` 479.78,
         strip 60
   ===== ======================================================= =========== ======

Both rows fit. The spare width of the south row widens the channel between
the halves to about 292 um, and that of the north row widens the AXI gap
between ``u_sbhist`` and ``u_spath`` to about 495 um. The central band
between the rows is 2,198 - 2 x (50 + 416.54) = 1,265 um high where the
large macros stand and 1,303 um between the tap RAMs. ``u_hist`` (397.5 um)
in the middle of the west band leaves about 453 um above and below it.

The west half holds the clk_fir logic. Lanes 0 to 3 (references 0 and 1)
lie between the south row and ``u_hist``, lanes 4 to 7 between ``u_hist``
and the north row, and the speaker sums and the output registers at the
west edge. The east half holds the clk_core logic. The FIFOs lie at the
boundary between the halves with the filterbank next to them, and NLMS and
the transform lie between the weight and history RAMs. ``regs`` and the
core OCC lie below the AXI gap, the fir OCC at the south end of the
boundary, and each OCC with its always-on logic beside its clock pin.
Read-address drivers sit in the channels and edge strips beside each macro.

Domain regions
~~~~~~~~~~~~~~

The boundary between the domains is the vertical line midway between the
east edge of the fir macros and the west edge of the core macros, at
x = 1,120.1 um. Every register and macro clocked from the fir OCC lies west
of it, and every one clocked from the core OCC (clk_core and clk_cfg) east
of it, so that no tree reaches across the die. A crossing register stands on
the side of the clock that captures it: the FIFO words and write pointers on
the writing side, the synchronizers on the reading side. Global placement
fences the core domain's cells, with the port buffers of the north pins and
of ``clk_core``, east of the boundary and keeps every other
cell west of it. Registers that legalization later leaves on the wrong side
are moved back across it. The floorplan check traces every register's clock
back to its OCC and fails on one that stands on the wrong side (on the
placement of the first full pass it found 2,079).

Every macro has a halo free of cells, and the mouths of the channels and
edge strips get soft blockages so that the placer does not fill them. No
register stands within 300 um of a die corner (see the clock insertion
budget). Global placement keeps every cell out of the corners, and after
each legalization the registers that stand in one are moved out of it.
Other cells may stand there later, so that a buffer on an SRAM read-data
pin in a corner stands beside the pin.

Pins
~~~~

Pins are placed at a pitch of 1.38 um, three met2 tracks.

.. table:: Pins per side

   ===== ==== ======================================================= ======
   Side  Pins Groups                                                  Length
   ===== ==== ======================================================= ======
   west  55   sample in (28), anti-noise out (26) and ``rst_fir_n``,  76 um
              at the middle of the edge
   north 118  AXI4-Lite (114), ``irq``, ``cfg_clk``, ``clk_core`` and 163 um
              ``rst_core_n``, in the AXI gap
   south 21   ``clk_fir`` and ``scan_clk`` at the domain boundary,    29 um
              then scan and test
   east  0
   ===== ==== ======================================================= ======

The 118 north pins need 163 um, inside the 200 um that the AXI gap keeps
at least.

.. table:: Pins

   ==================== ===== ======== =============================================================
   Interface            Side  Clock    Ports
   ==================== ===== ======== =============================================================
   sample in            west  clk_fir  ``smp_in_data[23:0]``, ``smp_in_ch[2:0]``, ``smp_in_valid``
   anti-noise out       west  clk_fir  ``anc_out_data[23:0]``, ``anc_out_ch``, ``anc_out_valid``
   FIR clock            south          ``clk_fir``, 13.8 um west of ``scan_clk``
   FIR reset            west           ``rst_fir_n``
   AXI4-Lite            north clk_cfg  ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``,
                                       ``irq``, ``cfg_clk``
   core clock and reset north          ``clk_core``, ``rst_core_n``
   scan and test        south scan_clk ``scan_clk`` at the domain boundary, then ``scan_en``,
                                       ``test_mode``, ``test_occ_sel``, ``scan_in[7:0]``,
                                       ``scan_out[7:0]``
   ==================== ===== ======== =============================================================

Power grid
~~~~~~~~~~

The grid is the kit's met1 rails under the rows, met4 straps and met5
straps. The met5 straps are the block's supply pins, where the SoC grid
lands, and the macros' met4 supply rings join met5 over each macro. Signal
routing stays on met1 to met4. The static IR drop limit of 3% per rail
counts 2 mW for each SRAM, which is an estimate.

Timing budgets
--------------

Stage depth
~~~~~~~~~~~

At the ss corner a full adder or a mux4 costs about 1.2 ns. Clock-to-output
and setup of a scan flip-flop, with its scan mux, take about 1.2 ns
together at ss in the kit's Liberty.

.. table:: Logic levels per stage at ss

   =============================== ========= =========
   Item                            clk_core  clk_fir
   =============================== ========= =========
   period                          11.904 ns 13.563 ns
   after 0.35 ns setup uncertainty 11.554 ns 13.213 ns
   after the 5% derate             11.00 ns  12.58 ns
   after the flip-flop             9.8 ns    11.4 ns
   levels at 1.2 ns                6, 7.2 ns 7, 8.4 ns
   left for wire and fanout        2.6 ns    3.0 ns
   =============================== ========= =========

Every multiplier is pipelined, two stages for 16 x 16, and RAM outputs are
registered before any logic. clk_cfg stages have twice the clk_core period
and are not critical. Every AXI write reaches the core domain through one
clk_cfg register, a timed path of one clk_core period, because clk_core
and clk_cfg are synchronous. Crossings between clk_fir and the other clocks
go only through the FIFOs and synchronizers of ``cdc``. Each is bounded by
a maximum delay of one clock period, and none is cut by a blanket false
path.

Tap RAM read
~~~~~~~~~~~~

The tap RAMs' read data leaves the macros after the falling edge and is
registered at the next rising edge beside each RAM, so the path has half a
clk_fir cycle. The SRAM figure rests on the typical-only model with the
10% derate that sign-off applies to it, so the slack is an estimate.

.. table:: Tap RAM read, half a clk_fir cycle at ss

   =========================================================================================== ==========
   Item                                                                                        ns
   =========================================================================================== ==========
   half period                                                                                 6.78
   setup uncertainty                                                                           -0.35
   falling ``clk1`` to ``dout1`` at the 27.6 fF pin limit, 0.48 ns typical plus 10% (estimate) -0.53
   one buffer at the pin and its wire                                                          about -0.3
   register setup                                                                              about -0.5
   slack (estimate)                                                                            about 5.1
   =========================================================================================== ==========

From the read registers the 128 tap bits have a full cycle to the Booth
rows and carry-save tree of the eight lanes.

Port budgets
~~~~~~~~~~~~

The sample and AXI4-Lite budgets are counted from the mean clock arrival at
the port registers, in func and capture, so the tree's insertion delay does
not take from them. The scan budgets are counted from ``scan_clk`` at the
pin, in shift, so the insertion delay is part of the path.

.. table:: Port budgets

   ============================= ======== ======== =============================================
   Ports                         Clock    External Left in the block
   ============================= ======== ======== =============================================
   sample in                     clk_fir  5.4 ns   7.81 ns, pin to register with setup
   anti-noise out                clk_fir  5.4 ns   7.81 ns, clock-to-output and route to the pin
   AXI4-Lite in and out, ``irq`` clk_cfg  11 ns    11.86 ns after 0.70 ns uncertainty and
                                                   the 0.25 ns ``cfg_clk`` alignment
   ``scan_in``                   scan_clk 16 ns    23.65 ns plus the insertion delay
                                                   of the first chain register
   ``scan_out``                  scan_clk 16 ns    23.65 ns, insertion delay included
   ============================= ======== ======== =============================================

Because the minimum input delay of ``scan_in`` is 0 ns at the pin, each
``scan_in`` path must take at least the insertion delay of its first chain
register to meet hold.

Clock insertion
~~~~~~~~~~~~~~~

The insertion delay from the block pin, through the OCC to every register,
must be 3.8 ns or less in every mode. The clock report measures it as the
late arrival at ss_100C_1v60 with the 5% derate. Routing has added 0.2 to
0.3 ns to the clock stage's estimate in every release run (runs, records 08
to 14), so a tree must reach its registers in about 3.5 ns at the clock
stage.

Bounds
^^^^^^

The latest path of a domain is a fixed part at the pin, a trunk out to the
unit gates, a unit gate and a leaf. The table gives the stages of a tree of
minimum depth for the core domain (18,759 registers, about 150 unit gates
and 3.04 mm from the core OCC to its farthest register), with delays read
from the ss Liberty at the loads that the clock stage gives them.

.. table:: Stages of a minimum-depth tree at ss_100C_1v60 (ns)

   =================== =========================================================== =================
   Stage               Cell and load                                               Delay
   =================== =========================================================== =================
   pin                 the chip's buf_4 on the port buffer and wire                0.12
   port buffer         clkbuf_2 on the OCC's three gates, about 20 fF              0.29
   root gate           dlclkp_4 on the root OR, about 8 fF                         0.33
   root OR             or2_4 on the trunk and local buffers, 26 fF                 0.29
   first trunk stage   clkbuf_16 on 1.2 mm of wide wire, about 0.33 pF             0.59
   branch levels (two) clkinv_16 on four clkinv_16 and their wires, 0.2 to 0.36 pF 0.37 to 0.55 each
   unit gate           sdlclkp_4 on 12 to 42 fF                                    0.34 to 0.51
   leaf                clkbuf_16 on 80 fF, or two clkinv_16                        0.35 to 0.50
   ``scan_clk`` route  clkbuf_16 and two clkinv_16 over 3.1 mm                     1.29
   =================== =========================================================== =================

In func the stages come to about 3.3 to 3.8 ns. The trunk costs its count
of levels more than its length: any root point needs a chain and two
four-way levels to reach 150 gates, and a root in the middle of the domain
saved only 0.21 ns of trunk for 0.9 mm less reach (runs, record 08). In
shift the ``scan_clk`` route replaces the pin and the port buffer.

.. table:: Bounds of the three arrangements of the core OCC, clock stage, ss (ns)

   ======================== ============= ============= ============= ============= =================
   Arrangement              Reach, func   clk_core      clk_core      clk_fir       Always-on clock
                            and shift     func          shift         func, shift   switching in idle
   ======================== ============= ============= ============= ============= =================
   by the AXI gap (chosen)  3.04 mm,      3.802         4.658         3.415, 3.341  58 uW
                            3.1 mm more                                             (76 uW in 1.0)
                            of scan_clk
   middle of the core       1.9 mm, the   about 4.1     about 3.95    3.70, 3.88    164 uW (1.0)
   domain                   pin 1.17 mm                               (1.0)
                            away
   south edge, beside       3.0 mm,       about 3.95    about 3.98    3.85, 3.87    160 uW (1.0),
   ``scan_clk``             the same                                  (1.0)         98 uW of it
                                                                                    clk_cfg's wire
   ======================== ============= ============= ============= ============= =================

The chosen row is this release's clock stage (run30, commit 7dae684).
The sign-off run, run31 (commit d2ddcd9, whose placement differs by the
scan stitching of commit 61d91df), came to 3.784 ns for the core domain
and 3.412 ns for the fir domain in func at its clock stage, by the
stage's own arrivals (runs, record 16); its shift figures at that stage
were not read. The other rows were built in release 1.0 (runs, records 07 and 08: middle
4.528 and 4.496 ns, south edge 4.33 and 4.36 ns), and their core figures
here take off what this release's structure saved on the chosen row,
0.38 ns. The always-on switching is ``scripts/always_on.tcl``'s C V^2 f of
the nets that toggle in idle.

No arrangement meets the limit in every mode. Shift from the AXI gap
misses by about 0.9 ns at the clock stage, since ``scan_clk`` travels
3.1 mm to the core OCC. The middle of the domain and the south edge would
bring shift to about 3.95 ns, still over the 3.5 ns that routing leaves,
and each adds about 90 to 100 uW of always-on switching: the clk_core
wire from the pin to a central OCC, or clk_cfg's wire from the south edge
to ``cfg_clk`` and the AXI4-Lite registers on the north edge. The idle
ratio allows about 180 uW in idle in all, and this release's always-on
structure takes most of it, so either would miss the idle ratio by itself.
The core OCC therefore stays by the AXI gap, which gives the lowest func
insertion and the only arrangement that meets the idle ratio, and the shift
miss stays open.

Structure
^^^^^^^^^

Release 1.1 rebuilt the trees with fewer and stronger stages.

- The root gate of each domain stands in its OCC on the buffered pin,
  ahead of a root OR with the shift branch, so the trees hang one gate
  below the pin's gate instead of two (clocking section, root gates).
- The port buffers of ``clk_core`` and ``clk_fir`` are clkbuf_2, sized to
  the OCC's three gates beside the pin.
- A unit gate whose registers lie close drives one clkbuf_16 for each
  cluster of them within 80 fF, or the registers themselves within 25 fF.
  A clkinv_16 leaf loads its gate with 38 fF, and the gates of the latest
  paths took 0.51 to 0.55 ns on it. 24 of the 149 unit gates are built
  this way; the SRAM read registers and the transform store's words spread
  over 300 to 1,400 um and keep their trees.
- Balancing chains shared by several gates end in one clkbuf_2 a gate. One
  clkbuf_2 on six transform store words took 0.38 ns against the 0.23 ns
  that balancing had given it, and made them the latest of clk_core.
- After balancing, the clock stage takes out the delay cells above the
  latest registers and puts a clkbuf_2 ahead of the earliest leaves while
  a domain spreads over 0.5 ns, in rounds with the arrivals read again,
  since a clkbuf_2 ahead of a clkinv_16 also unloads its parent by 38 fF.

.. table:: Latest path of each domain, clock stage of run30, ss, late (ns)

   ============================= ============ ============ ============ ============
   Stage                         core, func   core, shift  fir, func    fir, shift
   ============================= ============ ============ ============ ============
   pin and port buffer           0.441                     0.455
   ``scan_clk`` route to the OCC              1.286                     0.423
   root gate and OR              0.686        0.697        0.701        0.659
   trunk to the unit gate        1.612        1.612        1.194        1.194
   unit gate                     0.522        0.522        0.559        0.559
   tree below the unit gate      0.541        0.541        0.507        0.507
   insertion                     3.802        4.658        3.415        3.341
   ============================= ============ ============ ============ ============

The latest registers of both domains are SRAM read registers
(``u_nlms/u_wre`` port 0, ``u_fir/u_hist`` port 1), whose 34 registers
follow their data across 300 to 1,400 um. Without the clock port buffers
the core domain came to 3.496 ns, but sign-off wants a buffer at every
switching port. At ff every domain is under 1.9 ns (shift core 1.891 ns).

On run30's routed database, after the antenna rounds and before the route
ECO (extracted, ss), clk_core came to 3.510 to 4.033 ns in func and capture
and 4.489 to 5.012 ns in shift, clk_fir to 3.152 to 3.704 ns in func and
3.112 to 3.628 ns in shift, and clk_cfg to 3.563 to 3.763 ns (runs,
record 15). On run31's final database, the sign-off run of this release
(commit d2ddcd9, extracted with the views' parasitics, ss), clk_core came
to 3.534 to 4.071 ns in func and capture and 4.489 to 5.026 ns in shift,
clk_fir to 3.144 to 3.715 ns in func and 3.124 to 3.636 ns in shift, and
clk_cfg to 3.563 to 3.900 ns, 0.12 to 0.37 ns over its clock stage
(core 3.784 ns, fir 3.412 ns). clk_fir meets the limit in every mode.
clk_core misses it by 0.27 ns in func and capture and by 1.23 ns in
shift, against 0.61 and 1.63 ns in run23, and clk_cfg by 0.10 ns, its
latest register an SRAM read register of the secondary-path RAM. Skew is
0.51 to 0.57 ns at ss, and every domain is under 2.0 ns at ff (shift core
1.961 ns). The route ECO's first round split 34 clock leaves over 0.2 ns
at ss; 33 register clock pins stayed over 150 ps at tt, worst 158 ps
(runs, record 16). run33 (commit 58d40e5, a fresh clone, runs, record 17)
repeated run31's stages up to its first ECO round and ran two more
rounds: clk_core came to 3.547 to 4.034 ns in func and capture and 4.490
to 4.990 ns in shift, clk_fir to 3.144 to 3.718 ns in func and 3.124 to
3.638 ns in shift, and clk_cfg to 3.563 to 3.900 ns, with skew of 0.34
to 0.57 ns at ss and every domain under 1.95 ns at ff. Again 33
register clock pins stayed over 150 ps at tt, worst 160 ps on the same
transform-store register as in run31. run40 (commit 99270fd, the mended
RTL, runs, record 20) split 71 leaves in its first ECO round and added
133 early pads in its second: clk_core came to 3.552 to 4.197 ns in func
and capture (skew 0.645 ns, over the 0.6 ns target) and 4.488 to
5.133 ns in shift, clk_fir to 3.254 to 3.797 ns, and clk_cfg to 3.572 to
3.795 ns, which now meets the limit; 131 register clock pins were over
150 ps at tt, worst 229.78 ps, 127 of them on the transform store's
words. run48 (commit 395b392, the mended RTL built from an empty folder,
runs, record 23), with the buffer pairs below, came to 3.646 to 4.477 ns
for clk_core in func and capture (skew 0.831 ns) and 4.452 to 5.336 ns in
shift, 3.221 to 4.569 ns for clk_fir (skew 1.348 ns) and 3.537 to
3.772 ns for clk_cfg, with 32 register clock pins over 150 ps at tt,
worst 190.53 ps.

Always-on registers and the cfg domain
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The always-on registers (the reset and wake synchronizers and the clk_cfg
divider) hang on the always-on nets without balancing cells, so their clock
arrives about 2 ns before the trees'. The clock report lists them as groups
of their own, judged for insertion and not for skew. Their paths into the
trees are reset recovery and removal and clock-gating checks, which
sign-off times. Each reset synchronizer's output has a chain of delay cells
ahead of its fanout tree for the difference.

The valid samples of the sample and AXI4-Lite ports no longer sit on the
always-on nets. Each hangs behind a gate enabled by its valid input or its
own value, and is balanced after the gate like any register, so the port
budgets' mean arrival and sign-off's port skew hold without the balancing
chains that release 1.0 clocked in idle (38 uW, runs, record 08).

clk_cfg, on the core OCC, is aligned with clk_core's latest arrival by the
balancing. The forwarded ``cfg_clk`` leaves from the ungated clk_cfg net,
ahead of the tree, and delay in front of its port buffer brings its edge to
the mean clock arrival at the AXI4-Lite port registers, at the clock stage
and again in the route ECO on the extracted wires (clkbuf_2 steps of about
0.22 ns at ss). No register stands within 300 um of a die corner.

Leaves and routing
^^^^^^^^^^^^^^^^^^

Clock leaves whose register clock pins would come out over the clock-pin
slew limit are split in two on the same input net: in the repair stage
after the tree, on placement estimates, at 0.16 ns at ss, with margin for
the routed wires, which read leaves of over 300 um 1.1 to 1.3 times their
estimate, and again in the first round of the route stage's ECO on the
extracted wires at 0.2 ns at ss, which keeps a pin within 143 ps at tt
(runs, record 11). Each split puts a copy of the leaf driver on its
parent, and three rounds of splits below clkinv_16 parents overloaded the
parents (runs, record 13). One round does too: in run40 the parents beside
the transform store's word gates drove 6 to 12 clkinv_16 leaves, half of
them split copies, the leaves' inputs came to 0.74 to 0.84 ns at tt, and
131 register pins ended over 150 ps at tt (runs, record 21). So the
first ECO round first rebuilds the clkinv parent of each leaf over 0.2 ns
at ss, where all the parent's loads are clkinv repeaters, in place as the
clkbuf of its size, and each of its loads as the clkbuf of its own: a
clkbuf_16 takes 7.4 fF at its input against a clkinv_16's 37.7 fF, no
cell or wire is added, and with two inversions taken from every path
below the parent no register changes polarity. The rebuilt cells take new
names, and the round reads its extraction again with those names before
it balances and repairs. A clkbuf_16 drives less than a clkinv_16, so
leaves with much wire of their own get slower; leaves whose parent cannot
be paired are split as before, and later rounds split the leaves still
over 0.2 ns at ss whose parent is a buffer, which such a copy loads by
7.4 fF at most (runs, record 22). In run48 the pairs brought the slow
pins to release 1.1's count but made the latest registers later, so the
balancing added 850 clkbuf_2 and skew rose over the limit in both
domains, and a split below a balancing clkbuf_2 took that cell over its
capacitance limit (runs, record 23); a split below a balancing cell now
hangs the copy on a copy of that cell, on the cell's input net. Always-on leaves, on nets that
toggle in idle, are never split, since a copy adds to the idle power: in
run48 the fir side's always-on leaf (ten pins beside its OCC) had been
split in the repair stage, and its copy drew 8.5 uW in idle; unsplit,
such a leaf read 92 ps at tt extracted on the core side and 122 ps
estimated on the fir side (runs, record 23). A mend of the leaves together with
their parents by copies (``scripts/clock_slew.tcl``) is not part of the
flow: it added too much clock wire (runs, record 21).

The route ECO also takes out balancing cells that the extracted wires show
ahead of the latest registers of clk_core and clk_fir, and puts clkbuf_2
cells ahead of the earliest leaves while a domain spreads over 0.5 ns,
leaving 0.1 ns of the skew limit for routing again.

Trunks are double-width met3 and met4, with clock nets held to those two
layers. The trunks keep their double-width rule through every detailed
routing, save and extraction of the route stage. Only the incremental
global routing of the antenna repair and of the ECO runs without it, since
it failed with the rule on (runs, record 10). With the rule taken off for
good the final layout held the trunks at 0.3 um, where a step under 0.6 um
deep left a gap under the met3 spacing (runs, record 13).

RTL freeze
----------

The RTL is frozen at commit 84ff7bf, with line and branch coverage of 98.2%
and 96.9% over all bench runs. From then on an RTL change needs a reason from
a report, a review or a failing test, given in its commit. Release 1.1
changed the RTL twice for the misses of runs record 14: the valid samples of
the ports behind their own gates for the idle ratio (commit 71d64f4), and
the root gates inside the OCCs for the insertion (commit d9a7ae6). The
design faults found after release 1.1 (design review, rows 36 to 38)
changed it in commits 4bdfbbe (reset crossings), e75cb8e (the weight turn
of the transform), 1f95e92 and df7c5a2 (late tap sets, and blocks complete
at ``rst_fir_n``), each with a test that failed before.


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

1. 8-point FFT per band: ``V[k][l] = sum over i of W[p][k][i] * exp(-2j pi i l / 8)``.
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

   ======== ========== ==================================== =================================== ============== =====
   Clock    Rate       Flip-flops                           Clock-gate cells                    Energy a cycle Power
   ======== ========== ==================================== =================================== ============== =====
   clk_core 84 MHz     7: divider, wake synchronizer (2),   4: OCC register gate and functional 489 fJ         41 uW
                       reset synchronizers (4)              gate, cfg gate, core root gate
   clk_cfg  42 MHz     5: reset synchronizer (2), AXI valid 3: regs, cdc, ``u_spath`` port 0    355 fJ         15 uW
                       samples (3)
   clk_fir  73.728 MHz 7: wake synchronizer (2), reset      4: OCC register gate and functional 489 fJ         36 uW
                       synchronizers (4), ``capture_valid`` gate, capture gate, fir root gate
   total               19                                   11                                                 92 uW
   ======== ========== ==================================== =================================== ============== =====

The cells alone come to about 92 uW, and the ten reset synchronizer
flip-flops take about 34 uW of it. This is above the 0.08 mW that the
planning estimate of the workload allows, before any wire is counted. That
estimate was made for about 38,000 cells, and the first synthesis has
90,823 (see the size section), so the workload's own power is open. With
these cells alone the idle ratio holds only if the workload draws at least
about 0.61 mW at tt. Until the idle ratio is measured on the final netlist
this is a known risk.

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
cell is placed within 300 um of a die corner (see the clock insertion
budget).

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

The insertion delay from the block pin, through the OCC and root gate to
every register, must be 3.8 ns or less in every mode. The clock report
measures it as the late arrival at ss_100C_1v60 with the 5% derate, so a
path of 3.62 ns before the derate is the limit. The routed insertion of the
first full pass came out about 0.2 ns over the clock stage's estimate, so a
tree must reach its registers in about 3.6 ns at the clock stage.
In the release run the routed core tree came out 0.73 ns over its estimate
and the fir tree 0.27 ns (runs, record 08): the router put vertical trunk
and leaf runs on minimum-width met2, which the double-width rule does not
cover, and the clock stage gives every clock net the wide trunk wire.
With clock nets held to met3 and met4 (commit 94af8e4) the routed trees
took 4.61 ns (core) and 3.84 ns (fir) in func and 5.63 ns (core) in shift,
0.43 and 0.13 ns over the same clock stage estimate, and the core skew fell
from 1.17 to 0.77 ns (runs, record 09).

Every path has the same fixed part: the pin with its port buffer, the OCC's
gate and OR, and the root gate. Below the root gate a unit gate either
stands on a ring beside the root gate with its own tree out to its
registers, or near its registers on the root gate's trunk. The table gives
each stage of the latest path of each domain at ss, late, as
``scripts/clock_stages.tcl`` measured it on the placed database of the
chosen arrangement (runs, record 07).

.. table:: Clock budget at ss_100C_1v60, late, from the pin (ns)

   ================================= ============ ============ ============ ============
   Stage                             core, func   core, shift  fir, func    fir, shift
   ================================= ============ ============ ============ ============
   port buffer and wire              0.41                      0.39
   ``scan_clk`` route to the OCC                  1.29                      0.42
   OCC gate and OR                   0.62         0.66         0.60         0.59
   root gate                         0.41         0.41         0.42         0.42
   trunk to the unit gate            1.62         1.62         1.53         1.53
   unit gate                         0.54         0.54         0.42         0.42
   tree below the unit gate          0.58         0.58         0.40         0.40
   insertion                         4.18         5.10         3.75         3.78
   ================================= ============ ============ ============ ============

In both domains the latest registers hang on small gates that stand near
their registers on the root gate's trunk: the transform store's 64 words in
the core, the sample FIFO's words in the fir domain. The trees of the large
gates on the ring come within 0.1 ns of them, and the balancing cells bring
the rest of each domain up to within the skew limit.

The always-on registers (the reset and wake synchronizers and the clk_cfg
divider) hang on the always-on nets without balancing cells, as the
architecture's revision requires, so their clock arrives about 3 ns before
the trees'. The clock report lists them as groups of their own, judged for
insertion and not for skew. Their paths into the trees are reset recovery
and removal and clock-gating checks, which sign-off times. The always-on
port registers (``capture_valid`` and the three AXI4-Lite valid registers)
are balanced to the other registers of their ports, because the port
budgets count from the mean arrival at the port registers and sign-off's
port skew holds each of them within 0.5 ns (clk_fir) or 0.71 ns (clk_cfg)
of that mean. Their chains drew 38 uW of the 0.227 mW idle power in the
release run (runs, record 08); left unbalanced (commit 94af8e4) they came
2.2 ns early at ss and failed port skew, so the balancing stands (runs,
record 09).

Capture takes the func path. clk_cfg, on the core OCC, has its latest
register at 3.96 ns in func and capture. At the clock stage the skew was
0.63 ns (core), 0.36 ns (fir) and 0.22 ns (cfg) at ss, and at ff every
domain was under 2.01 ns with skew under 0.27 ns (runs, record 07). No
register stands within 300 um of a die corner, which takes about 0.3 mm off
the reach of a tree that starts at an edge.

The fixed part before the trunk is 1.4 ns in func, so about 2.2 ns are left
for the trunk, the unit gate and the tree. That covers the fir domain, whose
farthest register is 2.9 mm from its OCC, with 0.05 ns to spare, but not the
core domain at 3.0 mm, whose trunk alone takes 1.6 ns. In shift, ``scan_clk`` adds its
route to the OCC: 0.4 ns to the fir OCC beside it, and 1.3 ns over the
3.1 mm to the core OCC.

.. table:: Reach and always-on clock load, placed database (runs, record 07)

   ======== ========================== ===================== ===================
   Clock    OCC                        Farthest register     Always-on load
   ======== ========================== ===================== ===================
   clk_fir  south edge, x 1,076 um     2.92 mm               113 fF at 73.7 MHz
   clk_core AXI gap, x 2,078 um        3.04 mm (scan_clk:    152 fF at 84 MHz
                                       3.14 mm more)
   clk_cfg  with the core OCC          \-                    157 fF at 42 MHz
   ======== ========================== ===================== ===================

The always-on load is every net from the clock pin through the port buffer,
the OCC and the cfg gate to the gates that idle closes and to the always-on
registers, as ``scripts/always_on.tcl`` sums it. At 1.8 V it switches about
90 uW.

Two arrangements bound the choice, and both were measured at the clock
stage (runs, record 07). With all three clock pins on the south edge at the
domain boundary, func and shift take the same path (core 4.33 ns, fir
3.85 ns), but the always-on clk_cfg net then runs 3 mm north to ``cfg_clk``:
718 fF at 42 MHz, about 98 uW of switching in idle, against an allowance of
about 0.1 mW for all clock power in idle. With the clock pins where the
first pass had them, shift adds 1.0 to 1.3 ns of ``scan_clk`` route to both
OCCs (core 5.02 ns, fir 4.56 ns). The block therefore takes ``clk_fir`` to
the south edge beside ``scan_clk``, at the domain boundary, and keeps
``clk_core`` in the AXI gap. The fir domain then meets the limit in every
mode at the clock stage with 0.05 ns to spare, and the core domain misses it
by about 0.4 ns in func and capture and by about 1.3 ns in shift. The core
OCC must stay by the AXI gap for idle power, and ``scan_clk`` must stay on
the south edge with the other test pins, so no arrangement of pins meets
both limits for clk_core. Meeting it would take a faster structure below
the root gate (fewer stages than the present trunk, unit gate and four-way
levels) or a ``scan_clk`` pin on the north edge, which the requirements
place on the south edge.

A third arrangement put the core OCC in the middle of the core domain, with
the clk_core port buffer at its pin and two clkinv_16 on the 1.17 mm between
them (runs, record 08). The trunk to the transform store then took 1.41 ns
in place of 1.62 ns, but the route from the pin added 0.53 ns, so func came
to 4.53 ns and shift to 4.50 ns, and the always-on clock load doubled
(164 uW). The latest core path has 11 cells from the pin, each 0.27 to
0.61 ns at ss_100C_1v60, and a tree of 18,759 registers behind one root
needs that many stages wherever the root stands.

The clock stage builds its own trees: clkinv_16 trunks with a repeater
about every 1.2 mm and at each branch point, unit gates whose registers
spread widely moved to a ring around the root gate, the three deepest fir
gates on the fir root gate directly, leaves of 21 registers, and balancing
cells ahead of early branches, after the gate where the gate hangs on an
always-on net. At ff every domain is under 2.1 ns.

Clock leaves whose register clock pins would come out over the clock-pin
slew limit are split in two on the same input net: in the repair stage
after the tree, on placement estimates, at 0.16 ns at ss, with margin for
the routed wires, which read leaves of over 300 um 1.1 to 1.3 times their
estimate, and again in the first round of the route stage's ECO on the extracted
wires at 0.2 ns at ss, which keeps a pin within 143 ps at tt (runs,
record 11). Later rounds split none: each split puts a copy of the leaf
driver on its parent, and three rounds of splits overloaded the parents
(runs, record 13).
Splitting leaves inside the clock stage, before its balancing, raised the
latest insertion by 0.2 to 0.3 ns, since each added clkinv_16 loads its
parent with 37.7 fF; splitting 80 leaves only in the ECO (run17) gave an
incremental global routing that ran for over an hour.

Two more corrections wait for the routed, extracted wires, in the ECO
rounds. The ``cfg_clk`` pin is aligned again with the mean clock arrival at
the AXI4-Lite port registers (clkbuf_2 steps of about 0.22 ns at ss in front
of its port buffer), since those registers' tree grew 0.25 ns more than the
pin's path from the clock stage's estimate. And balancing cells that the
clock stage put, on its estimates, ahead of what the extracted wires show
to be the latest registers of clk_core and clk_fir come out again, latest
first, as long as no register below them becomes earlier than the
domain's earliest (on run15's routed database the core domain went from
3.734 to 4.525 ns to 3.734 to 4.275 ns at ss before routing again, twelve
cells out). Through sign-off (run20, runs, record 13) the splits left 90
register clock pins over 150 ps at tt, against 404 before them, and the
removal of ten balancing cells brought the core domain to 3.754 to
4.371 ns at ss, skew 0.617 ns, with ``cfg_clk`` 0.046 ns ahead of its port
registers. In run23 (runs, record 14), with the trunks' rule kept and
leaves split in the first round only, 78 pins stayed over 150 ps at tt
and the core domain came to 3.812 to 4.409 ns, skew 0.598 ns.

The trunks keep their double-width rule through every detailed routing,
save and extraction of the route stage. Only the incremental global
routing of the antenna repair and of the ECO runs without it, since it
failed with the rule on (runs, record 10). A routed wire takes its width
from its net's rule, and with the rule taken off for good the final layout
held the trunks at 0.3 um, where a step under 0.6 um deep left a gap under
the met3 spacing between the rule's end extensions (runs, record 13).

While a domain's registers still spread over 0.5 ns at ss once those
cells are out, each ECO round also puts a clkbuf_2 (about 0.22 ns at ss)
on the clock input of the earliest register's leaf driver or unit gate,
as long as no register below it becomes later than the domain's latest.
The 0.5 ns leaves 0.1 ns for routing again: run20's core domain read
3.753 to 4.349 ns on the ECO's extraction and 3.754 to 4.371 ns at
sign-off. On exp22's routed database this put 61 cells on ten-register
leaves of the transform and brought the core domain from 3.816 to
4.409 ns to 3.909 to 4.409 ns by the cells' delays (runs, record 14).

RTL freeze
----------

The RTL is frozen at commit 84ff7bf, with line and branch coverage of 98.2%
and 96.9% over all bench runs. From then on an RTL change needs a reason from
a report, a review or a failing test, given in its commit.


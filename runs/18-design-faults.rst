run35: the design faults mended and the corners kept free of registers only, stopped in detailed routing
========================================================================================================

The session mended four design faults (design review, rows 36 to 39) and
closed nine points of the documents, and took one flow change into the
same layout: the die corners keep registers out, not every cell, so that
the corner SRAMs' read-data pins, whose load stood 70 to 120 um away in
run33, get a load beside them. run34, a fresh clone of 3a85290, was
stopped during global placement when the room rule of tapload went out
(df7c5a2, below); run35 is the layout of record.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - End
   * - run34
     - 3a85290, a fresh clone
     - stopped in global placement (the RTL changed)
   * - run35
     - df7c5a2, a fresh clone, ``make signoff NUM_CORES=8 ROUTE_CORES=14
       SIGNOFF_RECORD=--record``, build folder empty at the start; moved
       to 905619e and then 0ef66c1 during detailed routing (tests,
       benches and documents only: no file under rtl/, flow/ or
       constraints/ changed), so that its sign-off would run the final
       tests
     - none: in detailed routing at 11:16 (108 violations after iteration 25) when the session landed

The faults
----------

- The transform took each band's weights as if the band sat at
  ``+2 pi k / 32``; the filterbank's band ``k`` passes ``-2 pi k / 32`` and
  turns by ``(-1)**k`` a block. Step 1 now conjugates and turns the
  weights (e75cb8e). Model self-check, open-loop fit of a 128-tap lowpass
  centred on taps 10, 30 and 60: +2.6, +1.6, +3.8 dB before, -25.5, -38.9,
  -39.9 dB after (limit -20 dB).
- The block pipeline stalled for good after a fir reset inside a block's
  filterbank or NLMS work, or after periods faster than the core while
  adapting. tapload now abandons a set that completes while the block
  being received has its parity after that block's check, and the
  transform answers the blocks owed at a fir reset without sending taps
  (1f95e92, df7c5a2).
- The copies of one domain's reset in the other asserted asynchronously
  to the clock that read them; a second synchronizer on the receiving
  clock follows the first (4bdfbbe, 0ef66c1 for the OCC test).
- ``make signoff`` exited 0 when the sign-off failed (2798f77).

Each has a test that failed before its mend (tests/blocks,
``reset_fir_adapt``, tests/unit/clkrst, tests/make, the model's
self-check). The first version of the pipeline mend also abandoned a
waiting set when a complete period was dropped for want of room while tap
words waited behind it. No case reached that rule: tests/blocks passed
with it forced off, and the sign-off's mutant on it (room_drop raised on
every complete period) survived. A set that waits on time never meets such
a drop, because the check it waits for comes at the channel 3 of the
first period after its block, before that period's channel 7, so the rule
came out (df7c5a2) and run34 was stopped.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Sources
     - all (26 of 30 needed)
     - control (14 of 20)
     - survivors
   * - 1f95e92's RTL, top bench only
     - 24 of 30
     - 18 of 20
     - 3 (room_drop), 12, 15, 21, 23, 29; 102, 113
   * - e84811d, with the extra benches overload_tb and test_mode_tb
     - 28 of 30
     - 18 of 20
     - 12, 15; 102, 113

Survivors 21, 23 and 29 sat in the test-mode reset bypass and the fir
OCC's shift gate, which no bench had reached; test_mode_tb runs the RTL in
shift, where scan_clk clocks every domain, and each of the three fails it
when applied by hand. At a release only the top bench counts, which
catches 83.3% of the draw.

Period spacing
--------------

tests/blocks/spacing_sweep.py on df7c5a2's RTL (overload_tb with
window_probe, CTRL 0x301, three settling and six checked blocks):

.. code-block:: text

   no_drop: fails at 917, holds at 918
   passed: fails at 954, holds at 955
   S  954: FAIL, drops 0 0 0 0 0 0, overruns 1 1 1 1 1 1, swaps 0 0 0 0 0 0, window 2343
   S  955: PASS, drops 0 0 0 0 0 0, overruns 0 0 0 0 0 0, swaps 1 1 1 1 1 1, window 2343, last tap written before its check 5 to 6
   S 4000: PASS, ..., window 4547 to 4548, last tap written before its check 51770

The last tap of a block is written 16,230 clk_fir cycles after channel 3
of its last period (18,438 clk_core cycles of BLOCK_CYCLES and the two
FIFO crossings), and its check comes 17 periods after that channel 3, so
every block swaps from 955 cycles on.

Corners
-------

Trial on bec2291's netlist before the session's RTL changes, floorplan to
clock stage, NUM_CORES=4, baseline against the change (3a85290):

.. list-table::
   :header-rows: 1

   * - Item
     - hard corner blockage
     - registers kept out
   * - SRAM read-data pins with the nearest load over 60 um
     - 30, worst 122.6 um
     - 0, worst 55.3 um
   * - largest estimated read-data net
     - 22.91 fF (tap0 dout0[1])
     - 11.28 fF
   * - clock stage, func, ss: clk_core, clk_fir, clk_cfg
     - 3.784, 3.415, 3.667 ns
     - 3.822, 3.429, 3.854 ns
   * - placement setup, ss, func
     - -1.024 ns
     - -1.270 ns (u_xform/u_mul)

The clk_core rise traced to the root gate standing 40 um from its OR
instead of 30 um, and clk_cfg is balanced up to clk_core. In run35 the
clock stage read clk_core 3.821 and clk_fir 3.451 ns, and on its
global-routed database (estimated parasitics) one read-data pin had its
nearest load over 60 um (60.5 um) and the largest net was 12.58 fF.

.. image:: 18-placement.png

run35's detailed placement (``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py`` on place.odb): the corners hold no register,
and the cells standing in them are the read-data buffers along the corner
SRAMs' edges.

Route stage
-----------

Global routing ended with no overflow; its repair left setup at
-0.06 ns (TNS -0.06 ns) and hold at +0.06 ns on the stage's estimate, after
39 hold buffers (run33: +0.060 ns). Detailed routing on 14 threads started
at 07:54. It read 63,770 violations after the 0th iteration (run33:
60,544) and 108 after iteration 25 at 11:16, when the session
landed; run33 reached 0 at the 43rd. After about the 10th iteration the
router kept about one thread busy (load average 1.0 at 10:05, with nothing
else running), and an iteration took 5 to 10 minutes.

What failed or went unchecked
-----------------------------

- run35 has no verdict: the session had to land while its route stage
  ran, and a stop ends every run. The route stage, the views, sign-off and
  the own checks on the mended RTL have not run to their end, so nothing
  of the mends is checked on a routed database: timing with the XOR ahead
  of the transform's rounding add, the reset crossings' recovery and
  removal, the crossings check with the new targets, and the SRAM
  read-data capacitance after the corner change.
- The open-loop fit ties the transform to the filterbank; no closed loop
  was run, on the model or the RTL, to show the block cancelling a plant.
- Mutants 12, 15, 102 and 113 survive; 12, 15 and 102 were read as
  invisible to any bench, without a proof, and 113 was not read. The top
  bench alone catches 83.3% of the draw, under the release bar.
- The bench's runs take 56 s against the 40 s guideline.

run36 to run39: the mended RTL's layout, detailed routing's hot spots found and padded
======================================================================================

run35 (record 18), the layout of the mended RTL, ran detailed routing for
3 h 22 min to 108 violations at its 25th iteration before the session
landed. A run of the same commits has to fit in one session, with the
route stage in one process (README, Open), so this session first found
why detailed routing converged so slowly, and then ran the mended RTL
again. All runs: ``make signoff NUM_CORES=8 ROUTE_CORES=14
SIGNOFF_RECORD=--record`` in a fresh clone, with the build folder on
/var/cache. Synthesis is run35's in each: no file under rtl/ and no line
of flow/config.mk changed after df7c5a2, the commit run35 synthesized.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stages run (the earlier ones copied, with the reason)
     - End
   * - run36
     - daed2dd
     - route stage; floorplan to global routing from run35 (df7c5a2 to
       daed2dd changed no file that a stage reads)
     - stopped in detailed routing: its 0th iteration repeated run35's
       (63,770 violations), so it would have repeated run35's pace
   * - run37
     - efeb262, global-routing adjustments of met1 and met2 raised to
       0.60 and 0.45
     - global routing and routing; floorplan to the shift repair from
       run35 (the adjustments moved from flow/settings.tcl, which every
       stage reads, into flow/groute.tcl, their only reader)
     - stopped in detailed routing at its 46th iteration with 1 violation
       left since the 35th
   * - run38
     - 3ccd803, placement padding on the transform's own gates and the
       three coefficient ROMs
     - floorplan to routing
     - failed after detailed routing (0 violations at the 21st
       iteration), in the first antenna round's placement check
       (DPL-0033, three padded repair buffers)
   * - run39
     - ab8b7ec, the route stage pads only synthesized gates
     - route stage onward; floorplan to global routing from run38 (only
       flow/route.tcl changed)
     - see below

Why detailed routing was slow
-----------------------------

run35's global routing left met1 and met2 at 28% and 34% of their
capacity and met3 and met4 at 15% (adjustments 0.30, 0.35, 0.15, 0.10).
Its detailed routing ran at one to two threads for most of each
iteration after the 10th (cpu time about 1.5 times the elapsed time),
which is what a few slow routing windows do while the rest are done.

run37 derated met1 and met2 to 0.60 and 0.45, so that the global guides
leave the pin-access layers to the pins (signoff help closing, sky130hd at
size: "Global-route adjustments of 0.6, 0.45, 0.2 and 0.15 on met1 to met4
... halved a tile's detailed routing"). met3 and met4 kept 0.15 and 0.10
(runs/06: the transform store's clock leaves overflowed met3 at 0.35), and
the router now writes its violations every fifth iteration.

.. list-table:: Global routing and detailed routing
   :header-rows: 1

   * - Item
     - run35
     - run37
     - run38
   * - met1, met2, met3, met4 usage
     - 28.4, 34.1, 14.5, 15.6%
     - 38.7, 37.9, 24.1, 20.0%
     - 38.7, 37.8, 24.3, 20.2%
   * - setup at ss before and after the stage's repair
     - -0.71, -0.06 ns
     - -2.69, +0.12 ns
     - -1.39, +0.18 ns
   * - hold at ff after repair; hold buffers
     - +0.06 ns; 39
     - +0.02 ns; 121
     - +0.02 ns; 144
   * - antenna diodes on the global route
     - 3,094
     - 4,986
     - 4,994
   * - violations after the 0th, 5th, 10th iteration
     - 63,770; 1,911; 669
     - 44,380; 1,245; 300
     - 44,012; 146; 12
   * - end of detailed routing
     - 108 at the 25th, 3 h 22 min
     - 1 from the 35th to the 46th (stopped)
     - 0 at the 21st, 1 h 02 min

run37's report after the 5th iteration held 1,245 violations (836 shorts,
408 metal spacing; 1,022 on met1, 213 on met2), and 1,015 of them lay in
five 100 um squares: (1800, 800) 390, (2100, 1000) 283, (2100, 900) 127,
(1400, 1300) 118 and (1800, 700) 97. The cells there (read from run37's
global-routed database) are u_xform/u_cos (all 163 of its cells in one
square), u_xform/u_sin (all 160), u_fbank/u_coeffs with u_fbank/u_mult1,
and in the two u_xform squares 1,037 of the transform's own gates (nand2_1
347, nor2_1 143, inv_1 133, nand3_1 113 in one pair of squares). The 20 um
tiles there held up to 258 signal pins (0.65 a square um). The 10th
iteration's 300 violations and the 15th's 69 lay in the same squares
only, and the last violation, from the 35th iteration on, was a met1 short
between two u_xform/u_cos nets.

run38 pads those gates by one site on each side in every stage that
legalizes (``set_cell_padding``, flow/load.tcl): 5,122 cells, about
13,000 um2. On run35's place.odb the padding moved 3,428 of them by at
most 14.7 um with no change of HPWL (probe). Detailed routing then
reached 0 at the 21st iteration in 1 h 02 min, most of it at nice 19
beside run37 (run38 was given the machine when run37 stalled).

run38 then stopped in the first antenna round: three repair buffers that
the global-routing stage's repair had made inside the transform
(u_xform/rebuffer3597, 3600 and 3619) were unpadded when placed, because
each stage pads the cells present when it starts, and padded in the route
stage they failed the placement check (DPL-0011, DPL-0033). ab8b7ec keeps
the padding in the route stage on the synthesized gates only (41 cells
made by the flow or named in the RTL lose it); on run38's drouted.odb the
placement check then passes (probe). The stages before the route stage
still pad every matching cell present at their start; no check failed
there.

.. image:: 19-placement.png

run38's detailed placement (``scripts/layout_boxes.tcl`` and
``scripts/layout_picture.py`` on place.odb), coloured by unit as in
record 18. At this scale it does not differ visibly from run35's (in the
probe on run35's place.odb the padding moved gates by at most 14.7 um).

The clock stage of run38 read clk_core 3.821 and clk_fir 3.451 ns at ss,
as run35's did.

run39
-----

``make signoff NUM_CORES=8 ROUTE_CORES=14 SIGNOFF_RECORD=--record`` in a
fresh clone of ab8b7ec, started at 14:59 with floorplan to global routing
copied from run38 (ab8b7ec changed flow/route.tcl only, so its global
routing is run38's). Times are wall clock on this machine; a CI check of
ab8b7ec ran beside it at nice 19 from 15:46.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - detailed routing
     - 14:59 to 15:35 (35 min)
     - 0 violations at the 21st iteration, the same sequence as run38
       (44,012; 14,596; 13,772; 2,742; 505; 146; ...; 1 from the 13th to
       the 20th)
   * - antenna rounds
     - 15:35 to 16:13
     - 81, 13, 6 and 4 nets; each routing again ended at 0 violations
   * - routed, extracted
     - 16:13 to 16:15
     - setup -0.48 ns at ss (TNS -2.74 ns), hold -0.01 ns at ff (run33:
       -0.51 and +0.03 ns); no SRAM output within 3% of its capacitance
       limit
   * - ECO round 1
     - from 16:15
     - cfg_clk pin 3.634 ns against a mean of 3.678 ns at the 105
       AXI4-Lite port registers; 71 clock leaves over 0.2 ns at ss split
       (run33: 34); 514 cells new, resized or moved, 1,086 nets routed
       again, 10,459 violations after that routing's 0th iteration

The routing after ECO round 1 went from 10,459 violations to 0 at its
10th iteration (16:25 to 16:48), and its antenna rounds found 11 and then
3 nets; the second of those was being routed again (655, 212, 142
violations after its first three iterations) at 17:13, when the session
had to land. A stop ends every run, so run39 has no route.odb, views or
verdict. Its timing after ECO round 1, whether a second round was needed,
and every sign-off check are unknown.

Stage times for the next run
----------------------------

From run38 and run39 on this machine: synthesis 2 min (run35), floorplan
to global routing 34 min, detailed routing 35 min on 14 threads, the
antenna rounds after it 38 min, ECO round 1 over 58 min (16:15 to past
17:13; its routing 23 min and each antenna round's routing 5 to 10 min),
and finishing, views and sign-off about 50 min in run33 (record 17). The
route stage runs up to three ECO rounds, so a full run takes about 3 h 40
min with one round and could pass 5 h with three: it has to start at the
beginning of a session.

What failed or went unchecked
-----------------------------

- run39 has no verdict, so nothing of the mended RTL is checked on a
  routed database after the ECO (record 18 lists what).
- With the new adjustments, global-route setup before the stage's repair
  read -2.69 ns (run37) and -1.39 ns (run38) against run35's -0.71 ns,
  and the stage added 121 and 144 hold buffers (39) and about 5,000
  antenna diodes (3,094). None of these was analysed.
- The padding rule is not the same in every stage (README, Open).
- The ECO round's own routing converged more slowly than the first
  routing (10 iterations from 10,459 violations); where its violations
  lay was not read.

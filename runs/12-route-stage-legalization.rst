Route stage: antenna legalization, the ECO's incremental routing, run18 and run19
==================================================================================

This record covers two sessions. The first made run18 from record 11's
head, tried to split the route stage so that each part could run again
from the last, and tried the ECO on run17's routed database in a scratch
folder (exp18). The second (on a new machine: every build folder of the
first was gone) made run19 from the head after the split was taken back.
Each run is a fresh clone with build/ an empty folder under /var/cache,
``make signoff NUM_CORES=8 ROUTE_CORES=14 SIGNOFF_RECORD=--record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - End
   * - run18
     - 32dfdb8 (record 11's head: the leaf split in the repair stage,
       balancing cells taken out in the route ECO)
     - stopped by the flow in the route stage's first antenna round
       (DPL-0033, below); ``drouted.odb`` saved
   * - run18, resumed
     - 8f9de81 (the route stage split in three) from run18's ``drouted.odb``
     - stopped by hand: the new session's detailed routing stayed at
       4,312 violations
   * - exp18
     - 8f9de81's ECO on run17's routed database (scratch folder)
     - stopped by hand: a new session's detailed routing read
       off-orthogonal wires (DRT-1010)
   * - run19
     - efacf73 (one route session again, with the two fixes below)
     - stopped by the flow at the end of the first ECO round: 2 nets still
       over the antenna rules after three antenna rounds
   * - run20
     - bae8e88 (up to six antenna rounds; nets left over are listed and
       the stage goes on), the route stage again in run19's folder on its
       global-routed database (the stages before it have the same sources)
     - see its section

run18
-----

Synthesis to global routing took 25 minutes (06:38 to 07:03). The repair
stage split 89 clock leaves over 0.16 ns at ss on placement estimates, as
in record 11's scratch trial. Global routing: no overflow, setup +0.13 ns
and hold +0.09 ns after repair. Detailed routing on 14 threads ran from
07:03 to 08:27 to 0 violations and saved ``drouted.odb``.

The first antenna round found 91 nets and put 667 diodes on them. The
repair's own legalization left a diode inside the placement padding of
the conb_1 tie cell ``u_nlms/u_wim/u_ram_199``, and the round's placement
check stopped the stage:

.. code-block:: text

   [ERROR DPL-0033] detailed placement checks failed.  (padding check, u_nlms/u_wim/u_ram_199)

Fix: every antenna round and every ECO round now snapshots each cell's
master, location and orientation, locks every placed cell that has not
changed, runs detailed placement for the new, resized and moved cells
only, unlocks, and checks the placement (``legalize_changed`` in the
route stage's reroute procedures; signoff help closing, ECOs). Resumed
from run18's ``drouted.odb`` at commit 8f9de81, the first antenna round
locked 91,763 cells and passed the placement check.

A route stage in three sessions
-------------------------------

Commit 8f9de81 split the route stage into ``drouted`` (detailed routing),
``routed`` (antenna rounds, then the extraction at ss and ff beside the
saved database) and ``route`` (the timing ECO), so that each could run
again from the last without routing the block again. Both tries of a new
session's detailed routing on a saved routed database failed:

- run18's ``drouted.odb``, antenna round 1 in a new session: the router
  stopped with DRT-1231 (a pin without an access point) on RESET_B pins of
  the reset tree (``core_rst_n_tree0_*``: ``taps[937]``, ``taps[900]`` and
  ``entries[...]`` registers, the same pins as in run17's antenna rounds),
  one or two pins each try, about 2.5 minutes a try; ``route_again`` took
  each named net's wires off and tried again. After those tries the router
  ran its 64 iterations and ended at 4,312 violations (3,716 shorts and
  594 metal spacing, over the whole die; ``reroute_drc.rpt``), where the
  same round in one session with detailed routing had needed no such
  tries in run17. Stopped at 09:48.
- exp18, run17's routed database: after the ECO's in-session extraction
  the router stopped with DRT-1010 (214 wires read as non-orthogonal), as
  in record 08; reading the written SPEF in place of extracting gave the
  DRT-1231 tries and thousands of violations as above.

Why a saved routed database routes so differently in a new session was
not found. The route stage went back to one session (commit efacf73,
detailed routing saved as ``drouted``, then the antenna rounds and the
ECO), keeping the locked legalization and the change below.

The ECO on run17's database (exp18)
-----------------------------------

exp18 ran commit 8f9de81's first ECO round on run17's routed database
(scratch folder, 8 threads): 80 leaves split, one clkbuf_2 in front of
the cfg_clk port buffer (cfg_clk -0.227 ns against the AXI4-Lite port
registers before it). Two findings:

- The round's plain detailed placement (before the locked legalization)
  moved every one of 92,886 cells, up to 101 um; 1,299 cells changed and
  2,459 nets had to be routed again. This is why run17's round had so much
  to route.
- ``global_route -end_incremental`` on those nets was still in FastRoute's
  maze routing (its loop that widens the rerouted set with the nets
  through overflowed edges) after more than 10 minutes in exp18 and more
  than 91 minutes in run17. With ``-allow_congestion`` it ended in 8
  minutes (06:57:41 to 07:05:38), 1,395 nets rerouted, 2,576 overflowed
  edges left for the detailed router. The route ECO now passes
  ``-allow_congestion``. In one session, the detailed router on those
  guides has not been seen yet: run19 is its first run.

run19
-----

The second session's machine was new, with an empty /var/cache. run19 is
a fresh clone of commit efacf73 (started 10:04). Synthesis to global
routing took 14 minutes (global-routed database at 10:18); the repair
stage split the same 89 leaves as run18, and global routing ended with no
overflow, setup +0.13 ns and hold +0.09 ns, as in run18: the stages repeat
at 8 threads. Detailed routing on 14 threads took 1 h 30 min to 0
violations (``drouted.odb`` at 11:50).

The antenna rounds after detailed routing, each with the locked
legalization (``legalize: 91,763 cells locked``, then 92,430 and 92,591),
passed every placement check:

.. code-block:: text

   antenna round 1: 91 nets   667 diodes
   antenna round 2: 18 nets   161 diodes
   antenna round 3:  5 nets    58 diodes

Routed and extracted, before the ECO: setup -0.38 ns at ss (TNS -1.00 ns),
hold +0.06 ns; slew misses on SRAM address inputs (worst 2.15 ns at
``u_nlms/u_sbhist/u_ram/addr1[2]``) and on an accumulator net of fir lane
2 with its antenna diodes (1.63 ns), as in run15 and run17.

ECO round 1 (``route.log``):

.. code-block:: text

   eco round 1: cfg_clk pin 3.791 ns, mean of 104 AXI4-Lite port registers 4.016 ns
   eco round 1: 1 clkbuf_2 in front of the cfg_clk port buffer
   eco round 1: 39 clock leaves over 0.2 ns split: (...)
   remove_late_pads clk_core: earliest 3.753 ns, latest 4.349 ns by the removed cells' delays
   remove_late_pads clk_fir: earliest 3.405 ns, latest 3.854 ns by the removed cells' delays
   remove_late_pads: 10 cells out (clkbuf_2, 0.27 to 0.39 ns, 120 to 240 registers each)
   repair_design: 154 cells resized, 47 buffers on 66 nets
   repair_timing -setup: 7 endpoints, worst at u_clkrst/u_fir_root_gate/u_icg/GATE; 3 cells resized
   repair_timing -hold: 195 hold buffers
   legalize: 92,443 cells locked
   eco round 1: 472 cells new, resized or moved; 1080 nets routed again

The repair stage's split left 39 leaves over 0.2 ns at ss on the
extracted wires, where run17 (split in the ECO only) had 80. The clock
figures after the removal of balancing cells are the timer's, on the
extracted wires before routing again. With the locked legalization the
round changed 472 cells and routed 1,080 nets again (run17: 1,386 cells,
2,561 nets). Its incremental global routing rerouted 736 nets with no
overflow, in seconds, and detailed routing took those nets from 10,862
violations in its first iteration to 0.

The antenna rounds that follow in the ECO round read 17, 4 and 2 nets
(80, 24 and 44 diodes), and the stage stopped on the last 2 nets, as its
script then did, at 12:46, with nothing of the ECO saved. Commit bae8e88
allows up to six antenna rounds and, where nets are still over the rules
after an ECO round, lists them in ``antenna_ecoN.rpt`` and goes on, for
sign-off's antenna check to judge. Its route stage ran again in run19's
folder from the global-routed database (run20); the router names
``Unable to repair antennas on net with diodes`` (GRT-0243) in each round,
so some nets may not clear with diodes alone.

run20
-----

Commit bae8e88's route stage in run19's folder, from its global-routed
database, started 12:57. Detailed routing repeated run19's to the
iteration (0 violations). The antenna rounds after it, now up to six:

.. code-block:: text

   antenna round 1: 91 nets    antenna round 4: 3 nets
   antenna round 2: 18 nets    antenna round 5: 3 nets
   antenna round 3:  5 nets    antenna round 6: 2 nets

and 2 nets were still over the rules in the saved ``routed.odb`` (14:54).
``check_antennas -verbose`` on that database, read in a session of its
own, names them:

.. code-block:: text

   net u_nlms/u_sbhist/net1909  pin u_nlms/u_sbhist/u_ram/din0[9]   met4 side area ratio 11,611.73 against 10,963.52
   net u_nlms/u_sbhist/net1939  pin u_nlms/u_sbhist/u_ram/din0[15]  met4 side area ratio 11,158.00 against  7,138.16

Both are data inputs of the subband-history SRAM, whose met4 wire runs to
the macro's pin: the gate that the rule protects is inside the macro, so
a diode beside the driver does not help, and the router reports
``Unable to repair antennas on net with diodes`` (GRT-0243). Rounds four to
six took 25 minutes and cleared 3 nets of 5. The fix at the cause is a
repeater beside each such SRAM input, or its wire taken off met4 near the
pin, as the route ECO already places loads beside SRAM outputs; it is not
written yet.

ECO round 1 began at 14:54 with run19's figures (cfg_clk 3.791 against
4.016 ns, one clkbuf_2; 39 leaves split) and changed 473 cells, 1,082
nets routed again; its antenna rounds began at 15:13 (23 nets in the
first). The session had to land at that point; the run went on in the
background and nothing after this is recorded here.

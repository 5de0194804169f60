run41 to run45: slow clock leaves mended with their parents
===========================================================

The open item of record 20 is the register clock-pin slew at tt (131 of
21,314 pins over 150 ps, worst 229.78 ps, 127 of them on the transform
store's words). This record finds its cause on run40's databases and
tries four places for a mend. None of the five runs reached sign-off,
and the flow was put back to run40's (commit 99270fd): the mend's
procedures, probes and a patch for a trial repair stage are in
``scripts/``, outside the flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it built
     - End
   * - run41
     - 15ca2b3, a clock ECO stage after the route stage
     - the new stage only; floorplan to the route stage copied from run40's
       build
     - stopped by hand during the stage's first extraction, before any
       routing (below)
   * - run42
     - 107c2e7, the mend in the route stage's first ECO round
     - the route stage on; floorplan to global routing copied from
       run40's build (run38's, record 19)
     - crashed in the first ECO round's detailed routing (signal 11 in pin
       access)
   * - run43
     - b051610, the mend in the global-routing stage
     - global routing on; floorplan to the shift repair copied from
       run40's build
     - stopped by hand after 35 minutes in the incremental global routing
       that followed the mend
   * - run44
     - fcb8966, as run43 with the stage's incremental routings allowing
       congestion
     - as run43
     - failed in the global-routing stage: EST-0104 (inconsistent
       parasitics state) at the repair after the mend
   * - run45
     - 1f484e3 with ``scripts/trial_repair_clock_slew.tcl`` copied over
       ``flow/repair.tcl`` in the clone (``make route``); the same file is
       now ``scripts/trial_repair_clock_slew.patch`` applied to
       ``flow/repair.tcl``, with one comment line changed
     - the repair stage on; floorplan to the clock stage copied from
       run40's build
     - failed in the global-routing stage: GRT-0116, 2,188 edges of
       overflow, most on the clock layers met3 and met4

run41 to run44 were ``make signoff NUM_CORES=8 ROUTE_CORES=14
SIGNOFF_RECORD=--record`` in clones of main. The seeded stages were
checked as in record 20: hash files equal to the clone's sources except
for the scripts the commit changed, files dated in stage order, and
``make`` on the last seeded database with nothing to do. Synthesis is
run35's (record 18, a clone of 0ef66c1 built from an empty folder; the
netlist file equals run42's byte for byte), floorplan to global routing
run38's (3ccd803), and no input of those stages changed since.

Cause
-----

Read on run40's final database with sign-off's tt extraction
(``scripts/clock_leaf_inputs.tcl``, one thread, ``MIN=150``), the 34
leaves with pins over 150 ps are clkinv_16 leaves of 3 to 13 registers,
32 of them below the transform store's word gates (11 below word 38's)
and two, clock_repeater_1850 (whose registers include
u_xform/first_re_q[17], the worst pin) and clock_repeater_2599, on
chains of clkinv_16 with no gate in the three levels above. Their own
output slew is 120 to 207 ps and follows the slew at their input, not
their load:

.. code-block:: text

   leaf                 regs  reach um  input ps  output ps  worst pin ps
   clock_repeater_2012     3       394       837        207           208
   clock_repeater_2010     6       351       736        206           209
   clock_repeater_2630     3       349       821        171           178
   clock_repeater_2062     7       250       474        168           171
   clock_repeater_2599    10       539       307        135           162
   clock_repeater_1850    10       898       296        150           230

Each gated leaf's parent is a clkinv_16 beside the word gate (a
sdlclkp_4) that drives 5 to 12 leaf inverters, 37.7 fF of pin each, 250
to 490 um away (word 38's parent drove 12). The route stage's first ECO
round had split 71 leaves over 0.2 ns at ss in two, each copy on its
parent's net, and 83 leaves were over 0.2 ns after it: the split adds to
the load of the parents that cause the slow inputs. How many of each
parent's loads were split copies was not counted. The two ungated leaves, clock_repeater_1850 and
2599, reach 900 and 540 um and are slow by their own wire.

At ss on the route stage's last extraction the same pins read 1.36 to 1.70
times their tt slew (the 67 leaves over 140 ps at tt), so a pin just
under 0.2 ns at ss, the old split's limit, can read 147 ps at tt, and
0.17 ns keeps a pin within about 125 ps.

The mend
--------

``scripts/clock_slew.tcl`` (``flow/clock_slew.tcl`` while the runs used
it): every leaf with a register clock pin over the
limit at ss is split by span into up to four groups within 250 um (half
perimeter), each on a copy of the leaf on the same input net, and each such
leaf's parent, where it is a clock repeater, is regrouped to at most four
loads a copy, each copy on the parent's input net. Copies are of the same
cell, so no path changes polarity; the word gate then drives several
parent copies instead of one.

run41: a stage after the route stage
------------------------------------

A plan of the stage on run40's ``route.odb`` (a new session, its own
extraction, plan only): 1,586 pins over 0.17 ns at ss on 249 leaves, 125
leaves split, 63 parents regrouped. run41 ran the stage and was stopped by
hand a minute in, during its first extraction, when the README's known
limits were read again: detailed routing in a new session on a saved
routed database stalled in every trial so far, and after an extraction in
the same session it stopped on wires read as not orthogonal (DRT-1010;
records 08, 12, 14, 16). The stage was removed (107c2e7).

run42: the mend in the route stage's first ECO round
-----------------------------------------------------

Detailed routing repeated run40's iterations (44,012 violations after the
0th, 0 at the 21st, 36 minutes), and the four antenna rounds too (81, 13,
6, 4 nets). On the extracted routed database (setup -0.48 ns, hold
-0.01 ns, as in run40):

.. code-block:: text

   clock slew: 1564 register clock pins over 0.17 ns on 193 nets, worst 0.547 ns
   clock slew: 193 slow leaves, 66 parents that are clock repeaters
   clock slew: 140 leaves split, 65 parents regrouped
   (repair_design: 145 resized, 37 buffers; repair_timing: 281 hold buffers)
   eco round 1: 1072 cells new, resized or moved; 1814 nets routed again
   Signal 11 received
    3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
    4# drt::FlexGCWorker::Impl::initPA0(drt::frDesign const*)
    5# drt::FlexPA::genPatternsGC(...)
    6# drt::FlexPA::getEdgeCost(...)
    8# drt::FlexPA::genInstRowPattern(...)

The round's incremental detailed routing crashed in pin access, four
minutes after the extraction (01:42). run40's round, with 514 cells
changed and 1,086 nets, had routed in the same session. The crash was not
reproduced or traced: a copy of the route script on run40's routed
database in a new session, which reproduced the round's edits and
legalization exactly (same counts, 79.1 um largest move), was stopped in
its incremental global routing when run43 needed the machine.

run43 and run44: the mend at global routing
-------------------------------------------

The mend moved to the global-routing stage (b051610), on the global
route's parasitics at 0.16 ns at ss, before detailed routing, with the
stage's own incremental routing and legalization; the route stage's ECO
rounds then split no leaf. On the global route (setup -1.39 ns, hold
-0.02 ns before the stage's repairs):

.. code-block:: text

   clock slew: 1073 register clock pins over 0.16 ns on 123 nets, worst 0.300 ns
   clock slew: 123 slow leaves, 59 parents that are clock repeaters
   clock slew: 96 leaves split, 54 parents regrouped

run43's incremental global routing after the mend had not ended after 35
minutes (a stack read with gdb showed it in FastRouteCore's maze routing
under GlobalRouter::endIncremental): without ``-allow_congestion`` it
widens its set through every overflowed edge, which took over 90 minutes
on run17's database (record 12). It was stopped. run44 allowed congestion
in the stage's three incremental routings (fcb8966); its routing after the
mend ended within a few minutes, but the global route's parasitics then
read setup -5.62 ns, hold -0.42 ns and 1,129 pins over 0.16 ns on 178
nets, worst 0.802 ns, and the stage's ``repair_design`` stopped on
EST-0104 (inconsistent parasitics state). Those readings are not trusted:
the stop says the parasitics were not those of one consistent routing.

run45: the mend in the repair stage
-----------------------------------

After the flow went back (below), one place was left that needs no
incremental routing: the repair stage, which splits slow leaves on
placement estimates before global routing. The trial repair stage
(``scripts/trial_repair_clock_slew.patch``) is ``flow/repair.tcl`` with
that split replaced by the mend at 0.13 ns at
ss (placement estimates read run40's slow leaves about 0.6 times their
extraction). run45 ran it in a clone from run40's clock-stage database:

.. code-block:: text

   clock slew: 2830 register clock pins over 0.13 ns on 259 nets, worst 0.317 ns
   clock slew: 259 slow leaves, 96 parents that are clock repeaters
   clock slew: 196 leaves split, 83 parents regrouped
   (legalization: 28,234 um of total displacement, run40's repair 8,170)
   repair_timing -hold: 1180 endpoints, 3 hold buffers, RSZ-0064 (run40: 789, 875 buffers)
   worst slack max 0.11   worst slack min -0.20   (run40's repair: +0.10, +0.09)

and then the global-routing stage's first routing:

.. code-block:: text

   Layer    Resource   Demand   Usage   Overflow     run40: Demand  Usage
   met1       432466   170907  39.52%        127             167709  38.74%
   met2       617010   250898  40.66%        235             233129  37.78%
   met3       676717   195524  28.89%        812             164130  24.25%
   met4       483994   116530  24.08%       1014              97798  20.21%
   Total wirelength: 7052572 um (run40: 6433083 um)
   [ERROR GRT-0116] Global routing finished with congestion.

So the mend as written adds about 620,000 um of wire, most of it clock
wire on the two clock layers, where the store's leaves already
concentrate (runs/06): each parent copy stands near its word gate and
runs its own wire to its group of leaves, and each leaf copy its own to
its registers. The same demand is the likely cause of run43's looping
incremental routing. The hold that repair could not fix without setup
(-0.20 ns at ff) says the mend also moves the store's arrivals against
the registers that exchange data with it.

The flow after this record
--------------------------

With two hours of the session left, no place for the mend could be
carried through routing and sign-off, so commit 8cf6736 puts
``flow/groute.tcl``, ``flow/route.tcl``, ``flow/finish.tcl`` and the
``Makefile`` back to their content at 99270fd: every stage input of the
flow equals run40's again, and run40 (record 20) stays the layout of
record. The procedures are ``scripts/clock_slew.tcl`` and
``scripts/clock_slew_probe.tcl`` measures them. On run40's routed database
before its ECO, on placement estimates (the probe, four threads):

.. code-block:: text

   clock_slew_probe: before the mend
   clock slew: 31 register clock pins over 0.20 ns on 5 nets, worst 0.330 ns
   clock slew: 173 register clock pins over 0.17 ns on 21 nets, worst 0.330 ns
   clock slew: 1001 register clock pins over 0.15 ns on 114 nets, worst 0.330 ns
   clock slew: 2683 register clock pins over 0.13 ns on 302 nets, worst 0.330 ns
   clock slew: 301 slow leaves, 93 parents that are clock repeaters; not mended (...): u_clkrst/u_fir_occ/occ_clk
   clock slew: 186 leaves split, 82 parents regrouped
   clock_slew_probe: after the mend of the leaves over 0.13 ns
   clock slew: 0 register clock pins over 0.20 ns on 0 nets, worst 0.000 ns
   clock slew: 0 register clock pins over 0.17 ns on 0 nets, worst 0.000 ns
   clock slew: 60 register clock pins over 0.15 ns on 8 nets, worst 0.161 ns
   clock slew: 954 register clock pins over 0.13 ns on 107 nets, worst 0.161 ns

So on estimates the mend takes every pin under 0.17 ns. Placement
estimates read the slow leaves faster than their extraction (worst 0.330
against 0.547 ns at ss on the same database), and no routed result of the
mend exists.

What is open
------------

- The clock-pin slew stays as run40 left it (131 pins over 150 ps at tt).
  Its cause is found: overloaded parents below the transform store's word
  gates, loaded further by the leaf splits, and a few leaves that reach
  540 to 900 um.
- The mend as written does not fit the clock layers: in the repair stage
  (run45) it overflowed met3 and met4 at global routing and left hold at
  -0.20 ns; in the route ECO's session the detailed router crashed in pin
  access (not traced); after the route stage a new session's routing is
  not trusted (records 08 to 16); at global routing the incremental
  routing looped on overflow or, allowed congestion, left parasitics that
  the repair refused. A mend with less clock wire (copies at their
  groups' centroids, or the words' registers kept together, or gates per
  group of nearby bits) is the next step; none is written.
- Clock insertion and skew and the idle ratio are as in record 20; this
  record changed nothing that they depend on.
- run42's crash leaves the question whether the route ECO's own split,
  which routed in run40 with half as many changed cells, can crash the
  same way on another database.

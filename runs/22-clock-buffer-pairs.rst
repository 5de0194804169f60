run46: slow clock leaves' parents rebuilt as buffer pairs in the route ECO
==========================================================================

The open item of records 20 and 21 is the register clock-pin slew at tt
(run40: 131 of 21,314 pins over 150 ps, worst 229.78 ps). Record 21 found
its cause: the slow leaves' input slew, up to 0.84 ns at tt below the
transform store's word gates, whose clkinv_16 parents drive 5 to 12 leaf
clkinv_16 of 37.7 fF each. Its mend added copies and wire and overflowed
the clock layers. This record tries a mend that adds no cell and no wire.

The mend
--------

A clkbuf_16 takes 7.4 fF at its input against a clkinv_16's 37.7 fF
(sky130_fd_sc_hd tt Liberty). In the route stage's first ECO round
(``pair_parents``, ``flow/route.tcl``, commit eabf3b4), the clkinv parent
of each leaf over 0.2 ns at ss, where every load of the parent is a
clkinv repeater, is rebuilt in place as the clkbuf of its size, and each
of its loads as the clkbuf of its own size. Two inversions leave every
path below it, so no register changes polarity; the nets and so their
wires stay. Leaves whose parent cannot be paired are split as before.
Later rounds split the leaves still over 0.2 ns at ss whose parent is a
buffer, and such leaves count as misses, so that a round follows.

The Liberty tables also say what it costs: at 0.4 pF a clkbuf_16's output
rises in 0.41 ns at tt and a clkinv_16's in about 0.26 ns, so a leaf with
much wire of its own gets slower.

Probe on run40's final database
-------------------------------

``scripts/clock_pair_probe.tcl`` (one thread) on run40's final database
with sign-off's tt extraction, the parents of the leaves over 140 ps paired
with the route stage's own procedures, the SPEF read again with the
rebuilt cells' output pins renamed (``scripts/spef_pin_rename.py``: 222
instances, 678 pin references; no driver left partly unannotated):

.. code-block:: text

   before: 131 register clock pins over 150 ps, worst 229.8 ps at u_xform/first_re_q[17]$_DFFE_PP_/CLK
   67 leaves over 140 ps, 26 parents paired, 3 leaves with a parent that cannot be paired
   after: 52 register clock pins over 150 ps, worst 266.5 ps at u_xform/first_re_q[17]$_DFFE_PP_/CLK

Read leaf by leaf in a scratch copy of the same probe, the word gates'
leaves' inputs fell from 700 to 840 ps to about 300 ps (clock_repeater_2012:
837 to 303 ps in, 207 to 124 ps out), while leaves with long wires of
their own got slower as clkbuf_16 (clock_repeater_1850, 900 um of reach:
150 to 198 ps out, its worst pin 230 to 267 ps; clock_repeater_2600, a
sibling of a slow leaf, 179 ps at its worst pin). The probe does not
split; the later ECO rounds split such leaves on their extraction.

Two other trials in the same scratch probe were worse and were not put
into the flow: the leaves on the same parents made smaller inverters
(clkinv_4 up to 100 registers: 923 pins over 150 ps, worst 420 ps;
clkinv_4 up to 8 and clkinv_8 up to 20 registers: 610, worst 320 ps),
since the leaves' own wire then needs more drive than they have.
Polarity: a scratch check of eabf3b4's procedures on run40's final
database (placement estimates at ss, the parents of leaves over 0.12 ns:
114 parents paired, 89 leaves unpairable) counted the inverters from each
register clock pin up to the first cell that is not a clock repeater, and
the count's parity was the same before and after on every register. It
was not repeated on 699c6f8's procedures, which differ in the names only.
OpenROAD's ``replace_cell`` does nothing between an inverter and a buffer
(no message), so ``rebuild_repeater`` destroys the cell and creates the
new one under the same name on the same nets.

run46
-----

``make signoff NUM_CORES=8 ROUTE_CORES=14 SIGNOFF_RECORD=--record`` in a
clone of eabf3b4, started at 06:40 on 2026-12-27, with floorplan to global
routing copied from run40's build (run38's stages, record 19; synthesis
run35's, record 18). Every hash file of the copied build equalled the
clone's sources except ``flow/route.tcl``, the stage's files were dated in
stage order, and ``make -n`` on the global-routing database had nothing to
do.

Detailed routing and the four antenna rounds repeated run40's (44,012
violations after the 0th iteration, 14,596 after the 1st; the extracted
routed database read setup -0.48 ns and hold -0.01 ns, as in run40). The
first ECO round then read:

.. code-block:: text

   eco round 1: 45 parents of clock leaves over 0.2 ns rebuilt as buffer pairs: clock_repeater_1072 ...
   eco round 1: 0 clock leaves over 0.2 ns split:
   (repair_design: 145 resized, 37 buffers; repair_timing -hold: 384 hold buffers; run40's round: 140)
   eco round 1: 914 cells new, resized or moved; 1718 nets routed again
   Signal 11 received
    3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
    4# drt::FlexGCWorker::Impl::initPA0(drt::frDesign const*)
    ...
    8# drt::FlexPA::genInstRowPattern(...)

the same crash as run42's (record 21), two hours into the stage. What
run42 and run46 did and run40 did not was not traced in the router, which
is installed without its sources; run40's round destroyed 25 cells and
created others under new names and routed. run46's rebuilt cells kept
their old names with a master whose output pin has another name (X for
Y), which a router that keeps its design between runs and matches cells
by name could misread. Commit 699c6f8 gives each rebuilt cell a new name.
The round had also timed the rebuilt cells' nets partly unannotated (their
extraction names the old output pins), which is the likely reason for its
384 hold buffers; 699c6f8 reads the round's SPEF files again with the
cells renamed (``flow/spef_pin_rename.py``) before the clock balancing and
the repairs. ``scripts/clock_pair_probe.tcl`` at 699c6f8, with the new
names, read the same 131 and 52 pins as above.

run47
-----

``make signoff NUM_CORES=8 ROUTE_CORES=14 SIGNOFF_RECORD=--record`` in a
clone of 699c6f8, started at 08:35 on 2026-12-27 and seeded as run46 (the
same copied stages; only ``flow/route.tcl`` differed from the hash files,
and ``flow/spef_pin_rename.py`` had none).

Detailed routing and the four antenna rounds repeated run40's again
(44,012 violations after the 0th iteration, 14,596 after the 1st;
routed and extracted: setup -0.48 ns, hold -0.01 ns). The first ECO round
(``route.log``; one clock-balancing line shortened):

.. code-block:: text

   eco round 1: 45 parents of clock leaves over 0.2 ns rebuilt as buffer pairs: clock_repeater_2537 ...
   spef_pin_rename: 286 instances renamed, 874 pin references   (once for ss, once for ff)
   remove_late_pads clk_core: earliest 3.550 ns, latest 4.263 ns by the removed cells' delays
   remove_late_pads clk_fir: earliest 3.160 ns, latest 3.908 ns by the removed cells' delays
   remove_late_pads: 4 cells out
   add_early_pads: 353 cells in
   eco round 1: 0 clock leaves over 0.2 ns split:
   (repair_design: 145 resized, 37 buffers; repair_timing -hold: 61 hold buffers)
   eco round 1: 883 cells new, resized or moved; 1464 nets routed again

The round's incremental detailed routing ran through, with new names on
the rebuilt cells. Before the round's balancing, clk_core's latest
register was 0.17 ns later than in run40's first round (4.263 ns against
4.090 ns, u_xform/first_re_q[17], below clock_repeater_1850, now a
clkbuf_16) and clk_fir's 0.15 ns (3.908 against 3.763 ns), and the
balancing added 353 clkbuf_2 ahead of the earliest leaves (run40: 60).
With the SPEF read again the round added 61 hold buffers (run46: 384,
run40: 140). The round's extraction:

.. code-block:: text

   worst slack max 0.16   worst slack min 0.06
   u_fir/u_tap0/u_ram/wmask0[1]   limit 1.50  slew 1.81 (VIOLATED)   and three more SRAM wmask0 pins
   clock leaves over 0.2 ns: 145, 143 of them below a buffer (split in the next round)
   eco misses: 4 slew or capacitance, 0 SRAM outputs near their limit, setup 0.155 ns, hold 0.059 ns

So at ss the pairs left more leaves over 0.2 ns than run40's split had
(83), as the probe's weaker clkbuf_16 leaves foretold, and all but two
have a buffer parent. The second round split those 143 (479 cells
changed, 714 nets routed again, 145 hold buffers, 35 clkbuf_2 added).
Its incremental detailed routing stood at 170 violations from the 6th to
the 9th iteration and reached 0 later in the round; at 12:06, when this
record was last written, the round's antenna repair was running (20 nets
in its first pass). Finish, views and sign-off take about 1 h 50 min after
the route stage here, so run47 could not reach sign-off before the
session's end, and no figure of its second round's extraction is
recorded.

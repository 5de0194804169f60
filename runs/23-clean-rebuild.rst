run48 to run50: the mended RTL rebuilt from an empty folder
===========================================================

The work asked for here is a layout of the mended RTL from a clean rebuild, with
SIGNOFF PASS in all three modes, the idle ratio at 15% or less, clk_core
skew at 0.6 ns or less, and clock insertion and clock-pin slew no worse
than release 1.1's. run40 (record 20) was seeded from run38's build; run47
(record 22) was not finished when its session ended, and its build folder
did not survive the move to a new machine, so this record goes on from
699c6f8's flow.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What it built
     - End
   * - run48
     - 395b392 (699c6f8's flow; the reset-crossing change below)
     - ``make signoff NUM_CORES=8 ROUTE_CORES=14 SIGNOFF_RECORD=--record``
       in a fresh clone with an empty build folder: synthesis to sign-off
     - ``SIGNOFF FAIL anc (not signed off): 26 passed; failed: electrical; open: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record``; the project's own checks FAIL (clock insertion and
       skew at ss, idle ratio); ``make signoff`` exit status 2
   * - run49
     - dc5ca56 (run48's flow with always-on leaves left whole)
     - the same command in a fresh clone, with floorplan to detailed
       placement copied from run48's build (below)
     - stopped by hand in global routing, to start run50
   * - run50
     - 5be8897 (dc5ca56 and 4946a1a: always-on leaves whole, a leaf split
       below a balancing cell copies that cell)
     - seeded as run49; the clock stage on built in the run
     - crashed in the route stage (signal 11 in pin access) in the second
       ECO round's detailed routing

The reset crossings
-------------------

The reset-crossing mend (4bdfbbe) had given each cross-domain reset copy
two synchronizers in series: the other domain's reset cleared a two-stage
synchronizer (``u_seen``), whose output a second two-stage synchronizer
took as data, four always-on flip-flops a copy. One catch flop does the
first one's work: the other domain's reset clears it, it holds even a short
pulse until the receiving clock samples it, and its release, which may
come close to an edge, goes into the two-stage synchronizer like its
clear does (3899397; clocking unit, Resets). Each copy still asserts and
releases only on a receiving clock edge: ``tests/unit/clkrst`` passes (six
runs), and with the copy's assertion made asynchronous again it fails
("fir_rst_in_core_n fell between edges of clk_core_aon"). The copy now
rises on the third receiving edge after the other domain's reset is
released instead of the fourth; the OCC bench's two release counts follow
the clocking unit's Resets table (395b392), and with the four-flop
crossing put back they fail ("had 4 pulses, expected 3"). The scan
exclusion, the at-speed exceptions on the catch flops' reset pins and the
reset crossing entry of the sign-off configuration name the catch flop
(``seen``); sign-off's crossings check passed in run48 (11 of 11).

run48
-----

Started at 14:22 on 2026-12-27 in ``/var/cache/anc/run48`` with the build
folder empty. Stage times from the files' dates:

.. code-block:: text

   14:22  synthesis starts (57 s)
   14:25  global and detailed placement done (3,040,509 um2, 49%)
   14:27  clock stage: latest clk_core 3.789 ns, clk_fir 3.451 ns at ss (placement estimates)
   14:30  repair (86 leaves over 0.16 ns at ss split) and shift repair
   14:39  global routing: setup -0.06 ns, hold -0.00 ns after its repair
   14:55  detailed routing at 0 violations
   15:16  four antenna rounds (88, 19, 4, 2 nets)
   15:47  ECO round 1; 16:17 round 2; 16:42 round 3, route.odb saved
   16:48  finish, GDS and views; sign-off and own checks start

The route stage's log (lists of cells shortened):

.. code-block:: text

   == routed, extracted
   worst slack max -0.43      worst slack min -0.01      tns max -5.06
   eco round 1: 48 parents of clock leaves over 0.2 ns rebuilt as buffer pairs
   add_early_pads clk_core: earliest 3.763 ns, latest 4.263 ns by the added cells' delays
   add_early_pads clk_fir: earliest 3.495 ns, latest 3.993 ns by the added cells' delays
   add_early_pads: 764 cells in
   eco round 1: 1384 cells new, resized or moved; 2101 nets routed again (145 hold buffers)
   == routed again, extracted
   worst slack max 0.24       worst slack min 0.04
   clock leaves over 0.2 ns: 149, 149 of them below a buffer (split in the next round)
   eco round 2: 149 clock leaves over 0.2 ns split; 583 cells changed, 921 nets (225 hold buffers, 47 pads)
   == round 2, extracted
   worst slack max 0.23       worst slack min 0.05
   clock leaves over 0.2 ns: 39, 35 of them below a buffer (split in the next round)
   eco round 3: latest clk_core 4.274 ns, clk_fir 4.089 ns; 35 leaves split; 252 cells changed (139 hold buffers, 39 pads)
   == round 3, extracted
   worst slack max 0.23       worst slack min 0.04
   clock leaves over 0.2 ns: 23, 18 of them below a buffer
   misses after round 3: 18

Against run40's route stage (record 20, the same flow without the buffer
pairs, on run38's global routing): run40's first round split 71 leaves,
added 60 balancing cells and left 77 leaves over 0.2 ns at ss after its
second round; its clk_core latest before balancing was 4.090 ns. Here
the pairs left 149 leaves over 0.2 ns after the first round (as run47's
145), the three rounds split 184, and the balancing added 850 cells, 764
of them in the first round, after the pairs had made clk_core's latest
register 4.263 ns.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL anc (not signed off): 26 passed; failed: electrical; open: clocks; not applicable:
   lock, frozen, rebuilt, levels, faults, record

Passed: design, size, structure, bench (17 items, 65 s), equiv, crossings
(11), antenna, coverage, placement, gatesim (24), grid, power, macros,
parasitics, slack, corners, ir, constrained, exceptions, sdc, routing,
mutants, lvs (11 items), rtl, drc (3 items, 1,925 s) and goals.
Sign-off ran from 16:48 to 17:21. ``runs/signoff.csv`` is this run's
record (``--record``; 81,583 cells synthesized, 19.47 mW in the
workload). Worst slack from sign-off's timing (``sta.tsv``):

.. code-block:: text

   mode     setup ss   setup tt   setup ff   hold ss   hold tt   hold ff
   func     +0.265     +3.646     +4.196     +0.341    +0.099    +0.036
   shift    +0.227     +5.804     +8.038     +0.341    +0.099    +0.036
   capture  +0.621     +3.646     +4.196     +0.341    +0.099    +0.036

Failed, electrical, in every mode at ss:

.. code-block:: text

   fail capacitance/func/ss_100C_1v60: 1 pins over; worst clock_repeater_3506/X 182.1 fF (at most 181.3)

clock_repeater_3506 is a clkbuf_2 that the first round's balancing put
above clock_repeater_1074, a leaf of 20 registers (``add_early_pads``:
``{clock_repeater_3506 clock_repeater_1074 20}``). Round 2 split
clock_repeater_1074 and round 3 split it and its copy again, and each
split copy goes on the leaf's input net, the pad's output, so the pad's
load grew with each round to four leaves. The
route stage's last extraction read no slew or capacitance miss; sign-off's
own extraction reads 0.8 fF over. A split below a balancing cell loads a
cell sized for one leaf. Commit 4946a1a hangs the copy of a leaf below a
balancing cell on a copy of that cell, on the cell's input net: in a
scratch session on run48's final database, splitting the leaf below
clock_repeater_3506 left that cell at its four loads and added one
balancing cell with one load, and a split below a tree repeater added
none. run50 has it.

Open, clocks, with fewer pins than run40 and more than release 1.1:

.. code-block:: text

   fail slew/func/tt_025C_1v80: 190.53 ps (at most 150), u_fir/hist_slot[1]$_DFFE_PN0P_/CLK; 32 of 21312 pins over

(run40: 131, worst 229.78 ps; run33, release 1.1: 33, worst 160 ps.)
Read leaf by leaf on the final database with sign-off's tt extraction
(``scripts/clock_leaf_inputs.tcl``, ``MIN=150``, one thread), four of the
seven leaves with pins over 150 ps hang on clock_repeater_3506, the
overloaded clkbuf_2 above, whose output reaches them at 950 ps, and a
fifth on clock_repeater_2978, the only other balancing cell with more than
one leaf below it (three, 663 ps at its leaves' inputs):

.. code-block:: text

   leaf                 cell         regs  reach um  input ps  output ps  worst ps  above
   clock_repeater_1074  clkinv_16       5       333       950        186     190.5  clock_repeater_3506 (clkbuf_2, 4 loads)
   clock_repeater_3774  clkinv_16       5       349       950        180     186.4  clock_repeater_3506
   clock_repeater_3587  clkinv_16       5       284       950        169     172.2  clock_repeater_3506
   clock_repeater_3776  clkbuf_16       5       617       255        151     171.1  clock_repeater_2478 (a pair, 12 loads)
   clock_repeater_3775  clkinv_16       5       228       950        160     161.7  clock_repeater_3506
   clock_repeater_1466  clkinv_16       8       264       663        148     154.9  clock_repeater_2978 (clkbuf_2, 3 loads)
   clock_repeater_1867  clkinv_16      12       358       179        109     150.2  a store word's parent

Of the 32 pins (``scripts/clock_pin_slew.tcl`` on the same extraction),
28 are below those two balancing cells, three below clock_repeater_3776
and one below clock_repeater_1867. u_fir/hist_slot[1], the worst pin and
clk_fir's latest register (4.569 ns at ss), is below
clock_repeater_1074. So the splits below a balancing cell are the cause
of the electrical failure, of most of the pins over 150 ps and of
clk_fir's latest arrival.

Mutants: 28 of 30 and 18 of 20 with the extra benches, 83.3% and 90% by
the design's own bench alone, survivors 12, 15, 102 and 113 as in run40.
The final database holds 89,735 logic cells and 5,580 antenna diodes
(taps, fill, decap and SRAMs left out; run40: 89,024 and 6,147).

Own checks
----------

Passed: the OCC (103), four-state (9), gating (32), RAM-init (37), block
pipeline (35) and ``make signoff`` status (5) tests, scan shift through
the 8 chains on the final netlist, 17 chain checks, floorplan and pin
checks, insertion and skew at ff in every mode. Failed: insertion and
skew at ss, and the idle ratio.

.. code-block:: text

   mode     corner  domain  registers  min_ns  max_ns  skew_ns
   func     ss      core    18763      3.646   4.477   0.831   over 3.8 ns
   func     ss      fir      2228      3.221   4.569   1.348   over 3.8 ns
   func     ss      cfg       302      3.537   3.772   0.234
   shift    ss      core    19065      4.452   5.336   0.884   over 3.8 ns
   shift    ss      fir      2228      3.120   4.451   1.331   over 3.8 ns
   func     ff      core    18763      1.357   1.628   0.271
   func     ff      fir      2228      1.146   1.698   0.552
   shift    ff      core    19065      1.588   1.985   0.397
   cfg_clk pin against the 104 AXI4-Lite port registers: -0.030 ns at ss, -0.011 ns at ff

The latest registers are u_nlms/g_error[3].u_ring/entries[162] (clk_core)
and u_fir/hist_slot[1] (clk_fir), the pin with the worst slew at tt.
Capture reads as func. Their stages (``scripts/clock_stages.tcl`` on the
final database with sign-off's ss extraction, late, with the 5% derate):

.. code-block:: text

                                 clk_core   clk_fir
   pin wire                      0.505      0.481
   root gate and OR              0.723      0.706
   trunk to the unit gate        0.880      0.002
   unit gate                     0.493      0.367
   tree below the unit gate      1.876      3.012
   insertion                     4.477      4.569

clk_fir's 3.012 ns below u_fir/u_gate runs through clock_repeater_3506,
the overloaded balancing cell (below).

.. code-block:: text

   run               window ns   cells mW   clock mW  clock %  leakage mW
   test=workload       8035178     1.2493     0.5183     41.5      0.0013
   test=idle            813840     0.1916     0.1211     63.2      0.0013
   idle ratio 15.34% (limit 15%)
   (after a block end: 15.33%)

Against run40 and release 1.1
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - release 1.1 (run33)
     - run40
     - run48
   * - Idle ratio, standard cells
     - 15%
     - 14.38%
     - 15.77%
     - 15.34%
   * - clk_core skew at ss
     - 0.6 ns
     - 0.487 ns
     - 0.645 ns
     - 0.831 ns
   * - clk_core insertion at ss, func and capture
     - 3.8 ns
     - 4.034 ns
     - 4.197 ns
     - 4.477 ns
   * - clk_core insertion at ss, shift
     - 3.8 ns
     - 4.990 ns
     - 5.133 ns
     - 5.336 ns
   * - clk_fir insertion at ss, func
     - 3.8 ns
     - 3.718 ns
     - 3.797 ns
     - 4.569 ns (skew 1.348 ns)
   * - Register clock pins over 150 ps at tt
     - none
     - 33, worst 160 ps
     - 131, worst 229.78 ps
     - 32, worst 190.53 ps

So the buffer pairs and the rounds that follow them bring the pin count
down to release 1.1's, and cost 0.28 ns of clk_core and 0.77 ns of
clk_fir insertion against run40, with skew over 0.6 ns in both domains.
The route ECO of runs/22 is not a repair of the clock items.

Idle power by instance
----------------------

From sign-off's idle power by instance (``power_idle``, 191.6 uW of
standard cells): the cfg gate 13.15 uW, the core always-on leaf
clock_repeater_2180 (clkbuf_4) 11.25, the clock port buffers 9.62 and
9.08, the core OCC's OR 8.60, clock_repeater_2387 (clkbuf_4) 8.53,
clock_repeater_2181 (clkbuf_4) 8.08, the core functional gate 7.81, the
clk_cfg divider 7.47, the cfg_clk port buffer 6.66, the fir functional
gate 6.53 and OR 5.64 uW; the 12 flip-flops of the reset synchronizers
and copies 1.70 to 3.40 uW each; the cfg_clk alignment chain (one
clkdlybuf4s50_1 and five clkbuf_2) 10.9 uW together.

The six catch-flop and synchronizer flip-flops of the two copies draw
19.1 uW, the two removed ones about 6.4 uW of it; the idle figure fell
from 0.1967 to 0.1916 mW against run40.

clock_repeater_2181 and clock_repeater_2387 are the fir side's always-on
leaf and its split copy: the repair stage split clock_repeater_2181_net
(ten pins beside the fir OCC: the two synchronizer stages of the core
reset copy and its catch flop, the fir reset and wake synchronizers, the
capture and valid gates and a lockup latch) because it read over 0.16 ns
at ss on placement estimates. The copy toggles in idle and draws 8.53 uW,
3.45 uW of it its own internal power. The core side's always-on leaf
(nine pins) was not split, and reads 92 ps at tt on sign-off's
extraction (``scripts/clock_pin_slew.tcl``); the fir leaf's halves read
71 and 76 ps. Commit dc5ca56 leaves always-on leaves out of every leaf
split (``slow_clock_leaves``): the repair stage on run48's clock database
with it, in a scratch folder on two threads, split 85 leaves instead of
86 with the same slack (+0.34, +0.10 ns), and the unsplit fir leaf read
121.7 ps at tt on placement estimates (``scripts/clock_leaves.tcl``; the
core leaf 94.5 ps estimated against its 92 ps extracted). The saving is
the copy's internal power and its input pin on the always-on net, about
4 uW: by that reckoning the idle figure would come to about 0.187 mW,
close to the 0.1874 mW that 15% of run48's workload allows, which only a
layout can tell. run50 was to be that layout, and crashed in its route
stage (below).

Clock-stage trials
------------------

Read on run48's databases with ``scripts/clock_pin_summary.tcl`` (tt,
placement estimates, the platform's wire) and ``scripts/clock_latest.tcl``
(ss, the flow's trunk wire; the clock-stage rows with scratch copies of
the same two measurements, before they were committed), and with the clock
stage and the stages after
it run again in scratch folders on one or two threads from run48's
placement, with the trial procedures of
``scripts/trial_cts_leaf_variants.patch`` switched on by environment
variables (none is in the flow). The base repeated run48's clock stage
exactly, and the repair to global routing at one thread repeated run48's
eight-thread figures (setup -0.06, hold -0.00 ns). The latest arrivals
at the clock stage are the stage's own last balancing line; at global
routing they are ``scripts/clock_latest.tcl``'s.

.. code-block:: text

   clock stage          pins >150 ps (leaves)  >120 ps  >100 ps  worst ps  latest clk_core / clk_fir ns
   base (run48)         49 (3)                 354      1,739    242.0     3.789 / 3.451
   leaves at centroids  53 (4)                 286      1,301    227.5     3.912 / 3.468
   groups split <400um  47 (6)                 429      1,572    236.8     3.915 / 3.491
   both                 20 (1)                  87      1,068    159.5     3.975 / 3.643
   split <600um, copies at their reach  30 (3) 356      1,707    160.8     3.927 / 3.473
   two parents on one-level trees  49 (3)      160      1,222    242.0     3.914 / 3.541

   global routing
   base (run48)         17 (3)                 244      1,508    237.9     3.879 (u_nlms/u_power)
   split <600um         11 (1)                 244      1,517    173.3     4.037 (a store word)
   two parents          17 (3)                 106      1,010    237.9     3.936 (u_nlms/u_wre)

The worst pins on the base are outliers of a leaf cluster:
clock_repeater_1852 drives nine registers beside it and
u_xform/wr_data_q[12], 1,150 um away (242 ps estimated at the clock
stage), and clock_repeater_1103 sixteen drop_count registers 570 um from
its five others; the tree's median splits make such clusters, and the
leaves stand at their parent's centroid. Splitting by span removes them,
and two parents for the one-level trees (such as a store word's, where
one clkinv_16 drives four leaf inverters) halve the pins over 120 ps;
but every trial made the latest register 0.06 to 0.19 ns later, because
each loads a gate or a parent on the latest branches (the SRAM read
gates of u_nlms and the store words) with more pins or wire. Since the
insertion limit is already missed by 0.2 to 0.7 ns, no trial is a
repair by itself; the trunk above the unit gates (1.43 ns of the 3.79 at
the clock stage: clkbuf_16 and two clkinv_16 stages at 0.21 to 0.36 pF
each) is where time could be found for them, and was not tried.

run49 and run50
---------------

``make signoff NUM_CORES=8 ROUTE_CORES=14 SIGNOFF_RECORD=--record`` in a
fresh clone of dc5ca56 (``/var/cache/anc/run49``), started at 17:20. Its
build folder was seeded with run48's synthesis, kit copies, stage hash
files and the databases and logs of floorplan, pdn, global and detailed
placement and the scan chain file; the clone's files, the copies and the
stage files were dated in that order. Of the hash files only
``flow/clock_tree.tcl``'s differed from the clone's sources, and the
clock stage is the first stage that reads it, so the run started at the
clock stage (its log's first command). Its repair stage split 85 leaves,
as the scratch repair above did. It was stopped by hand at 17:28 in global
routing, when the slow leaves above had been read and 4946a1a written: a
layout with both changes tells more than one with the always-on change
alone.

run50 is the same command in a fresh clone of 5be8897, seeded the same
way (again only ``flow/clock_tree.tcl`` differed), started at 17:29 at
the clock stage.

Global routing after its repair read setup +0.01 ns and hold +0.04 ns
(run48: -0.06 and -0.00 ns). Detailed routing reached 0 violations and
six antenna rounds ran (84, 18, 8, 4, 4, 1 nets). The route stage's log
(lists shortened):

.. code-block:: text

   == routed, extracted
   worst slack max -0.57      worst slack min -0.02      tns max -14.03
   eco round 1: 51 parents of clock leaves over 0.2 ns rebuilt as buffer pairs
   add_early_pads clk_core: earliest 3.789 ns, latest 4.289 ns by the added cells' delays
   add_early_pads clk_fir: earliest 3.453 ns, latest 4.015 ns by the added cells' delays
   add_early_pads: 858 cells in
   eco round 1: 1486 cells new, resized or moved; 2218 nets routed again (138 hold buffers)
   == routed again, extracted
   worst slack max 0.14       worst slack min 0.04
   clock leaves over 0.2 ns: 148, 146 of them below a buffer (split in the next round)
   eco misses: 0 slew or capacitance, 0 SRAM outputs near their limit, setup 0.142 ns, hold 0.039 ns
   remove_late_pads: 76 cells out
   add_early_pads clk_core: earliest 3.619 ns, latest 4.074 ns by the added cells' delays
   add_early_pads clk_fir: earliest 3.453 ns, latest 4.028 ns by the added cells' delays
   add_early_pads: 7 cells in
   eco round 2: 146 clock leaves over 0.2 ns split (240 hold buffers)
   eco round 2: 551 cells new, resized or moved; 906 nets routed again
   Signal 11 received
    3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
    4# drt::FlexGCWorker::Impl::initPA0(drt::frDesign const*)
    ...
    8# drt::FlexPA::genInstRowPattern(...)

at 19:10, the crash of run42 and run46 (records 21 and 22), in the
second round's incremental detailed routing. Before it, the second
round's balancing read clk_core's latest register at 4.074 ns (run48's
second round: 4.230 ns) and clk_fir's at 4.028 ns (run48: 4.001 ns). Two
things set this round apart from run48's, which routed: it took 76
balancing cells out (run48's second round: none), and its splits below
balancing cells made copies of those cells (4946a1a; how many is not
logged). Which of them, if either, the router trips on was not traced:
the router is installed without its sources, and the round's database
was not saved. No finish, views or sign-off of run50 exists, and its
build folder is not part of the repository.

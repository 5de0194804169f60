run31: release 1.1 through sign-off, and the route stage's last misses
=====================================================================

This session found the cause of run30's stop in the route stage (DRT-0352),
fixed it at its source, ran ``make signoff`` once from a fresh clone, tried
a separate ECO stage on the routed database for the two misses that the
run left, and put the repairs into the route stage's rounds instead.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - End
   * - run31
     - d2ddcd9, a fresh clone, ``make signoff NUM_CORES=8 ROUTE_CORES=14
       SIGNOFF_RECORD=--record``, build folder empty at the start
     - ``SIGNOFF FAIL anc (not signed off): 25 passed; failed: slack,
       electrical; open: clocks``
   * - run32
     - 07db11f, run31's clone moved to that commit and its build folder
       kept, so ``make signoff`` restarts at the route stage, whose inputs
       changed (route.tcl, sram_caps.tcl); started at 13:25 and not
       finished when this record landed
     - not known

DRT-0352
--------

In run30 the first ECO round's antenna repair rerouted 38 nets on the
global grid and the detailed router then stopped with ``[ERROR DRT-0352]
Input route guides are congested``. ``repair_antennas`` sets the global
router's allow-congestion setting from its own ``-allow_congestion`` flag
each time it runs, so after the ECO's incremental routing (run with
``-allow_congestion``, 306 overflowed edges) the repair turned the setting
off, and the guides it wrote for its 38 nets were marked congested. Two
probes on run30's routed database (``scripts/probe_congested_guides.tcl``,
one net's guides written again marked congested, one thread):

- marks in place, setting off: DRT-0352 after pin access;
- marks in place, setting turned on before routing: DRT-0352 again, so the
  setting does not clear marks already written, and the retry that commit
  d2ddcd9 put into ``route_again`` (the setting on, route again) cannot help;
- marks in place, ``route_again`` of commit 957b1ad, which writes the marked
  guides again unmarked and routes again: past the guides into track
  assignment (``reroute: route guides congested (DRT-0352); 7 guides
  written again unmarked``); stopped there by hand.

Commit d2ddcd9 gives the antenna repair ``-allow_congestion``; commit
957b1ad replaces the ineffective retry with the unmarking one. run31 ran
d2ddcd9: its ECO round's antenna repair put in 50 diodes, rerouted 31 nets
on the global grid, and detailed routing took them to 0 violations with no
DRT-0352, so the fix at the source held and the retry was never reached.

run31
-----

Synthesis to global routing took 09:43 to 09:57. The clock stage gave the
core domain 3.319 to 3.784 ns and the fir domain 3.098 to 3.412 ns at ss
(placement estimates, the stage's own arrivals), and ``cfg_clk`` 3.267 ns
against 3.463 ns at the AXI4-Lite port registers. Global routing had no
overflow (met1 28.0%, met2 34.1%, met3 14.1%, met4 14.8%), with setup
+0.06 ns and hold +0.09 ns after repair.

Detailed routing on 14 threads took 1 h 43 min (09:57 to 11:40, 0
violations at the 43rd iteration). Five antenna rounds found 89, 24, 4, 2
and 1 nets (633, 179, 72, 25 and 13 diodes) and each routing after them ended at
0 violations. The route stage's ECO (``route.log``):

.. code-block:: text

   == routed, extracted
   worst slack max -0.51      worst slack min 0.03      tns max -12.33
   eco round 1: cfg_clk pin 3.794 ns, mean of 105 AXI4-Lite port registers 3.745 ns
   remove_late_pads: 1 cells out (clock_repeater_2303 0.199 40)
   add_early_pads: 4 cells in (fir leaves of 7 to 9 registers)
   eco round 1: 34 clock leaves over 0.2 ns split
   eco round 1: SRAM outputs over their capacitance limit: {u_fir/u_tap0/u_ram/dout0[2]}
   eco round 1: 330 cells new, resized or moved; 777 nets routed again
   antenna round 1: 11 nets     (50 diodes, 31 nets rerouted, then 0 violations)
   == routed again, extracted
   worst slack max -0.12      worst slack min 0.01      tns max -3.79
   clock leaves over 0.2 ns: 22 (not split again)
   electrical misses after round 1: 0

The rounds went on only while slew or capacitance misses remained, so the
stage saved ``route.odb`` at 12:32 with setup at -0.12 ns on its own
extraction. Finishing, GDS and the views followed (every view read back:
PASS for the layout, the netlist at slow, typical and fast, and the GDS).

Sign-off
--------

.. code-block:: text

   PASS  antenna, bench, constrained, corners, coverage, crossings, design,
         drc, equiv, exceptions, gatesim, goals, grid, ir, lvs, macros,
         mutants, parasitics, placement, power, routing, rtl, sdc, size,
         structure
   FAIL  electrical   22 of 28 items passed
         fail capacitance/{func,shift,capture}/{ss_100C_1v60,tt_025C_1v80}:
         u_fir/u_tap0/u_ram/dout0[0] 28.08 fF at ss, 27.64 fF at tt (at most 27.56)
   FAIL  slack        62 of 63 items passed
         fail setup/func/ss_100C_1v60: -0.074502 ns,
         u_clkrst/u_core_reset/u_sync/q to u_xform/u_store/g_word[7].u_gate/u_icg/SCE;
         5 of 45085 endpoints miss, by 0.2781 ns in all
   OPEN  clocks       18 of 21 items passed
         fail slew/{func,shift,capture}/tt_025C_1v80: 158 ps (at most 150),
         u_xform/u_store/g_word[52].value[31]/CLK; 33 of 21306 pins over
   SIGNOFF FAIL anc (not signed off): 25 passed; failed: slack, electrical; open: clocks

The setup miss is the core domain's gate-open net (``scan_en`` or the core
reset, to the SCE pin of every core unit gate). Its worst path launches the
reset synchronizer's falling output at a clock edge and runs through the
reset tree and a chain of clkbuf_4 wire buffers at 0.67 to 0.74 ns of slew
to five transform-store word gates, whose clock arrives early on the
clkinv_16 tree (14.22 ns against 13.63 ns of data, 0.36 ns of setup at the
gate). The SRAM pin's one load, a dlymetal6s2s_1, stands 106 um away and
the pin carries 25.43 fF of wire. Neither was counted by the route stage:
its reading had setup at -0.12 ns but its rounds did not look at slack,
and the timer's violator report that picks the SRAM outputs listed none,
though its report of the worst pin shows dout0[0] over the limit on the
same parasitics.

Sign-off's other figures: hold +0.386 ns at ss, +0.096 ns at tt and
+0.014 ns at ff in every mode; setup in shift +0.196 ns and in capture
+0.389 ns at ss, func +3.719 ns at tt and +4.253 ns at ff; port skew
clk_fir 0.300 ns, clk_cfg 0.186 ns and scan_clk 0.336 ns at ss (the wake
synchronizer no longer ends a chain, commit 61d91df); power 19.42 mW at
tt, 18.22 mW of it the SRAMs (estimate); mutants 86.7% and 95%.

The own checks (``build/signoff/own``): the OCC, four-state, gating and
RAM-init tests (103, 9, 32 and 37 passed), scan shift through all 8
chains on the final netlist, the chain check (17 passed) and the
floorplan check passed. The idle ratio passed at 14.38% (0.1730 mW idle
against 1.2031 mW in the workload, standard cells at tt, the same after a
block end). Insertion failed at ss in func, capture and shift:

.. list-table:: Clock insertion and skew on the final database, extracted (ns)
   :header-rows: 1

   * - Domain and mode
     - ss_100C_1v60
     - ff_n40C_1v95
   * - core, func and capture
     - 3.534 to 4.071, skew 0.537
     - 1.303 to 1.565, skew 0.262
   * - core, shift
     - 4.489 to 5.026, skew 0.537
     - 1.627 to 1.961, skew 0.333
   * - fir, func and capture
     - 3.144 to 3.715, skew 0.571
     - 1.129 to 1.396, skew 0.267
   * - fir, shift
     - 3.124 to 3.636, skew 0.512
     - 1.118 to 1.368, skew 0.250
   * - cfg, func and capture
     - 3.563 to 3.900, skew 0.337
     - 1.242 to 1.375, skew 0.133
   * - ``cfg_clk`` against the AXI4-Lite port registers
     - +0.049
     - +0.017

clk_fir meets 3.8 ns in every mode. The core domain misses by 0.27 ns in
func and capture and by 1.23 ns in shift, and the cfg domain by 0.10 ns,
its latest register being a secondary-path SRAM read register
(``u_nlms/u_spath/dout0[19]``). Against run30's routed database before its
ECO, the core domain came out 0.04 ns later and the cfg domain 0.14 ns later.
The clock-pin slew fell from 78 pins over 150 ps (worst 193 ps, run23) to
33 (worst 158 ps), on the transform store's words.

The 33 clock pins over 150 ps at tt sit on seven clkinv_16 leaves of the
transform store's words, read on the final database with the views'
parasitics, one corner a session (``scripts/clock_pin_slew.tcl``, run
once at tt and once at ss): four leaves of 3 to 6 registers that read
0.213 to 0.226 ns at ss, at least one of them (``clock_repeater_2450``)
a leaf that the ECO's first round had already split, and three of 10
registers at 0.212 to 0.216 ns. All are over the ECO's 0.2 ns at ss,
which the first round alone acts on. Over all register clock pins, ss
slew is 1.39 to 1.79 times the tt slew (median 1.49), so 0.2 ns at ss
does not hold every pin within 150 ps at tt. Halving such a leaf leaves
its wire: these words span 300 to 1,400 um (plan, Clock insertion), and
the leaves need building by span below those gates.

A stage after the route stage
-----------------------------

A separate ECO stage on run31's ``route.odb``, in its own session, was
tried first (``scripts/eco_trial.tcl``, on a copy of the build folder, 8
and then 12 threads):

- With an extraction in the session before routing, its detailed routing
  stopped on 178 wires that it read as not orthogonal (DRT-1010), on nets
  it had not touched.
- With the route stage's parasitics files read instead, setup read -0.12 ns
  at ss, ``repair_timing`` took it to +0.196 ns by resizing one cell and
  added one hold buffer, and 5 nets were routed again. Detailed routing then
  met pins without access points (``route_again`` took them) and stalled:
  1,108 violations after the 0th iteration and 492 (451 met3 spacing, 35
  shorts) from the 4th to the 64th, as in runs record 14's trials.

A new session's detailed routing on a routed database cannot be trusted,
so the stage stays a script and the repairs moved into the route stage's
rounds (commit 07db11f): ``eco_misses`` asks for another round while setup
or hold is below zero on the stage's reading, or an SRAM output is within
3% of its limit or over it, read net by net from the parasitics
(``flow/sram_caps.tcl``, which lists dout0[0] at 28.08 fF on run31's
database). run32 runs that commit from run31's clone; its first routing
repeats run31's, the rounds after the first are new.

What was not done
-----------------

- run32 had not finished when this record landed; commit 07db11f's route
  stage has not run to its end.
- The committed form of ``scripts/eco_trial.tcl`` (with the net-by-net
  SRAM reading) was not run; the trial ran an earlier form.
- The setup path is launched by the reset synchronizer's output falling at
  a clock edge, which the synchronizer cannot do (it falls only through
  its asynchronous clear). An exception for it would need a proof and
  changes the constraints of every stage; the route stage's rounds are
  meant to meet it instead.
- The reset synchronizers still run in idle (about 34 uW).
- ``scripts/eco_trial.tcl`` repeats the route stage's loop that takes the
  wires off the nets of changed cells (the duplicates tool lists it beside
  ``flow/route.tcl``); it is kept as the trial's record, not as a stage.

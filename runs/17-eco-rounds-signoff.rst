run33: the route stage's further ECO rounds, through sign-off
=============================================================

This session's machine was new: run32 (runs record 16), which restarted
run31's clone at the route stage on commit 07db11f, was lost with the
previous machine before its route stage ended, and no build folder
survived. run33 is its repeat from a fresh clone. The session also read
the clock leaves under the transform store's words, judged two leaf
changes at the clock and repair stages, and traced the SRAM pin's miss to
the die-corner keep-out, with one floorplan trial.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - End
   * - run33
     - 66579b5, a fresh clone, ``make signoff NUM_CORES=8 ROUTE_CORES=14
       SIGNOFF_RECORD=--record``, build folder empty at the start; at
       14:59 moved to 58d40e5 (the ECO's miss line printed in ns, below)
       and restarted at the route stage, with synthesis to global routing
       kept
     - SIGNOFF FAIL anc (not signed off): 26 passed; failed: electrical; open: clocks

The miss line
-------------

Before the route stage reached its ECO, a probe on run33's global-routed
database (one thread, estimated parasitics) ran ``eco_misses`` and
``sram_capacitance_near`` as committed in 07db11f. Both ran; the miss line
printed setup and hold as 0.000 ns, since the timer's
``worst_slack_cmd`` returns seconds. The sign test that asks for another
round was right. Commit 58d40e5 prints the line in ns (setup +0.060 ns,
hold +0.093 ns on that database, as the global routing stage reported),
and the route stage was restarted from global routing at 14:59, 7 minutes
into its detailed routing. The same probe listed three SRAM outputs within
3% of their limit on estimated wires: u_fir/u_tap0 dout0[0] (28.02 fF) and
dout0[2] (26.77 fF), and u_fir/u_tap1 dout1[22] (30.88 fF).

Route stage
-----------

Detailed routing on 14 threads took 2 h 30 min (14:59 to 17:29, against
1 h 43 min for the same routing in run31 on the previous machine; one or
two threads of probes ran beside it at times, and the CI check in its
last 20 minutes) and
ended, as run31's did, at 0 violations at the 43rd iteration (60,544
after the 0th). The five antenna rounds (89, 24, 4, 2 and 1 nets) and
the first ECO round repeated run31's figures (``route.log``):

.. code-block:: text

   == routed, extracted
   worst slack max -0.51      worst slack min 0.03      tns max -12.33
   eco round 1: 34 clock leaves over 0.2 ns split
   sram loads: u_fir/u_tap0/u_ram/dout0[2] 28.99 fF against 27.56 fF
   sram output u_fir/u_tap0/u_ram/dout0[2]: wire3363 moved beside the pin
   eco round 1: 330 cells new, resized or moved; 777 nets routed again
   antenna round 1: 11 nets
   == routed again, extracted
   worst slack max -0.12      worst slack min 0.01      tns max -3.79
   clock leaves over 0.2 ns: 22 (not split again)
   sram loads: u_fir/u_tap0/u_ram/dout0[0] 28.08 fF against 27.56 fF
   eco misses: 0 slew or capacitance, 1 SRAM outputs near their limit, setup -0.119 ns, hold 0.014 ns

Here run31's stage had saved its database. run33's went on (commit
07db11f's rounds):

.. code-block:: text

   eco round 2: remove_late_pads 4 cells out, add_early_pads 1 cell in
   eco round 2: SRAM outputs within 3% of their capacitance limit or over it: (none)
   eco round 2: 50 cells new, resized or moved; 115 nets routed again
                (repair_design 6 resized, 5 buffers; repair_timing -setup
                1 resized; 37 hold buffers)
   antenna rounds: 3, 1 and 1 nets
   == round 2, extracted
   worst slack max 0.20       worst slack min 0.04      tns max 0.00
   clock leaves over 0.2 ns: 24 (not split again)
   sram loads: u_fir/u_tap0/u_ram/dout0[2] 29.89 fF against 27.56 fF
   eco misses: 1 slew or capacitance, 1 SRAM outputs near their limit, setup 0.197 ns, hold 0.045 ns
   eco round 3: add_early_pads 3 cells in
   sram output u_fir/u_tap0/u_ram/dout0[2]: wire3363 moved beside the pin
   eco round 3: 10 cells new, resized or moved; 21 nets routed again
   antenna round 1: 1 nets
   == round 3, extracted
   worst slack max 0.20       worst slack min 0.04      tns max 0.00
   sram loads: u_fir/u_tap0/u_ram/dout0[0] 30.67 fF against 27.56 fF
   misses after round 3: 2

The second round met setup: its ``repair_timing`` resized one cell on the
gate-open path, as the ECO trial of runs record 16 had, and the stage's
reading went from -0.119 to +0.197 ns with hold at +0.045 ns. The SRAM
outputs did not settle. In the second round the SRAM reading came after
the round's repairs, which had changed dout0[0]'s net, and it listed no
pin; the round's repairs left dout0[2] at 29.89 fF. The third round moved
dout0[2]'s load again, and dout0[0] came out at 30.67 fF. The stage saved
``route.odb`` at 19:09 after the third round, the last one allowed.

Why the read-data loads stand far
---------------------------------

On the route stage's database the pins of u_fir/u_tap0 (south-west
corner, R0) stand on the macro's south edge at y = 66.1 um, dout0[0] to
dout0[4] at x = 210 to 236 um. Their loads stand at x = 300 to 318 um:
``wire3660`` (dlymetal6s2s_1) for dout0[0], ``wire3363`` (clkbuf_2) for
dout0[2], and the read registers themselves for dout0[1] and dout0[4].
The floorplan's hard blockage at each die corner (``corner_keepout``,
300 um, from the specification's rule that no register stands within
300 um of a die corner) covers the whole strip between that edge and the
core edge for x under 300 um, so a load moved "beside the pin" is
legalized to x = 300 um or more, and two such loads displace each other
from the same free sites. Each of the four corner SRAMs (u_fir/u_tap0,
u_fir/u_tap2, u_nlms/u_spath and u_nlms/u_wim) has its low read-data
pins under a corner box: on run33's placed database 30 SRAM outputs have
their nearest load more than 60 um away, the farthest 109 to 123 um
(tap0 dout0[0..2], wim dout0[0], spath dout0[0]).

Trial B, on a copy of run33's netlist, two threads: ``corner_keepout`` 60
instead of 300, floorplan to clock stage.

- SRAM outputs with their nearest load over 60 um: 0 (farthest 52 um),
  against 30 (farthest 123 um).
- Clock stage, func at ss: core 3.255 to 3.747 ns, fir 2.992 to 3.414 ns,
  cfg 3.486 to 3.628 ns, against run33's 3.330 to 3.784, 3.035 to 3.415
  and 3.478 to 3.667 ns.
- The floorplan check fails two items: the setting against the
  specification's 300 um, and 46 registers within 300 um of a die corner
  (tap0's read registers among them).

So the keep-out, not the ECO, holds the read-data nets at their limit.
Trial B breaks the specification's corner rule and does not go in. A fix
that keeps the rule lets buffers, but not registers, stand in the corner
strips, so that each read-data pin drives a buffer beside it: the hard
corner blockage would become a register-only exclusion (a region for the
registers, as the domain regions are). That is a floorplan change with a
review of the rule, and no run has tried it. Sign-off's electrical check
also notes that the listed pins need ``set_max_capacitance`` on the
design: the SRAM Liberty gives the limit on the bus, and the flow's timer
did not report these pins as violators (runs record 16), so the flow's
repairs do not see them either.

Sign-off
--------

Finishing, GDS and the views followed from 19:11 (``make -j 3`` from
there, the route stage's database kept; every view read back). Sign-off
and the own checks ran from about 19:16 to 19:59.

.. code-block:: text

   PASS  antenna, bench, constrained, corners, coverage, crossings, design,
         drc, equiv, exceptions, gatesim, goals, grid, ir, lvs, macros,
         mutants, parasitics, placement, power, routing, rtl, sdc, size,
         slack, structure
   FAIL  electrical   22 of 28 items passed
         fail capacitance/{func,shift,capture}/{ss_100C_1v60,tt_025C_1v80}:
         u_fir/u_tap0/u_ram/dout0[0] 30.67 fF at ss, 29.88 fF at tt
         (at most 27.56); listed pins need set_max_capacitance on the design
   OPEN  clocks       18 of 21 items passed
         fail slew/{func,shift,capture}/tt_025C_1v80: 160.44 ps (at most
         150), u_xform/u_store/g_word[52].value[31]$_DFF_P_/CLK; 33 of 21306
         pins over
   SIGNOFF FAIL anc (not signed off): 26 passed; failed: electrical; open: clocks

Slack passes in every mode and corner (``report.json``): setup at ss,
tt and ff is +0.350, +3.719 and +4.253 ns in func, +0.432, +3.719 and
+4.253 ns in capture, and +0.197, +5.765 and +8.037 ns in shift; hold is
+0.452, +0.175 and +0.080 ns in every mode (run31: +0.386, +0.096 and
+0.014 ns), the second round's 37 hold buffers having raised the ff
figure. Port skew passes: clk_fir 0.300 ns, clk_cfg 0.186 ns and
``scan_clk`` 0.337 ns at ss. Power is 19.42 mW at tt, 18.22 mW of it the
SRAMs (estimate); IR drop 0.177 mV; 91,741 cells placed; mutants 86.7%
and 95%.

The own checks (``build/signoff/own``): the OCC, four-state, gating and
RAM-init tests (103, 9, 32 and 37 passed), scan shift through all 8
chains on the final netlist, the chain check (17 passed) and the
floorplan check passed. The idle ratio passed at 14.38% (0.1730 mW idle
against 1.2031 mW in the workload, the same after a block end).
Insertion failed at ss in func, capture and shift:

.. list-table:: Clock insertion and skew on the final database, extracted (ns)
   :header-rows: 1

   * - Domain and mode
     - ss_100C_1v60
     - ff_n40C_1v95
   * - core, func and capture
     - 3.547 to 4.034, skew 0.487
     - 1.303 to 1.550, skew 0.248
   * - core, shift
     - 4.490 to 4.990, skew 0.500
     - 1.628 to 1.947, skew 0.319
   * - fir, func and capture
     - 3.144 to 3.718, skew 0.573
     - 1.129 to 1.397, skew 0.268
   * - fir, shift
     - 3.124 to 3.638, skew 0.515
     - 1.118 to 1.368, skew 0.251
   * - cfg, func and capture
     - 3.563 to 3.900, skew 0.337
     - 1.242 to 1.375, skew 0.133
   * - ``cfg_clk`` against the AXI4-Lite port registers
     - +0.049
     - +0.017

Against run31 the rounds moved the core domain's latest register 0.04 ns
earlier in func and shift (the second round took out four balancing
cells above the latest registers), and the other
domains by 0.003 ns or less.

Clock leaves under the transform store's words
----------------------------------------------

On run33's global-routed database (estimated parasitics, ss, one thread;
the probes were not kept) each of four transform-store words read
(``g_word[0]``, ``[7]``, ``[33]`` and ``[52]``) has the same shape. Its
sdlclkp_4 stands on the ring beside the core root gate, at about
(2,400, 1,140) um. One clkinv_16 beside it (0.28 to 0.38 ns of output
slew, on five or six clkinv_16 inputs of 38 fF and about 300 um of wire)
drives five or six clkinv_16 leaves that all stand at the branch point,
the centroid of the word's 32 registers, about 300 um away, and each leaf
drives 5 to 11 registers spread over 150 to 430 um. 40 leaves read over
0.17 ns at ss there; the widest are leaves of 2 to 5 registers over 736
to 1,196 um (``clock_repeater_72``, ``_1764``, ``_2414``, ``_2415``,
``_2419``), which the repair stage had already split once.

Two changes were judged on copies of run33's databases, each on one
thread: register clock-pin slew at ss on placement estimates, and
``scripts/clock_report.tcl`` in func at ss.

.. list-table::
   :header-rows: 1

   * - Change
     - Stage
     - Pins over 0.16 / 0.20 ns at ss
     - core, fir, cfg latest (ns)
   * - none (run33)
     - clock
     - 824 / 207
     - 3.784, 3.415, 3.667
   * - A: each last-level leaf at its own registers' centroid, not at the
       branch point (``build_branch``)
     - clock
     - 667 / 114
     - 3.948, 3.607, 3.834
   * - none (run33)
     - repair, after its leaf splits at 0.16 ns
     - 194 / 14
     - 3.784, 3.545, 3.734
   * - C: split copies within 50 um of their half's centroid
       (``leaf_reach`` 50, from 300), on run33's clock stage
     - repair
     - 272 / 11
     - 3.784, 3.645, 3.762

A moves each leaf's wire onto its parent, a clkinv_16 that already carries
five or six 38 fF inputs, and costs 0.16 ns of core and 0.19 ns of fir
insertion where the core domain already misses. C changes the slow pins
little and makes the fir domain's latest register 0.1 ns later. Neither
went into the flow. The pins that sign-off finds over 150 ps at tt are on
leaves that read 0.16 to 0.20 ns at ss on placement estimates and 1.1 to
1.3 times that once routed, and their registers lie up to 1,200 um apart
because each word's 32 bits are placed with the bit slices that read
them. The cause is the placement of the words rather than the leaf rule:
such a word needs gates per group of nearby bits, or a placement that
keeps a word's bits together. Each is a change of the transform store's
clock gating or of its floorplan, and no run has tried either.

What was not done
-----------------

- Commit 69c89c6 (after run33) reads the SRAM outputs on the extracted
  wires before each round's repairs. It has not run in a route stage,
  and it does not remove the cause above: a load moved beside a pin under
  a corner box still lands 70 um or more away.
- The register-only corner exclusion, and a ``set_max_capacitance`` on
  the SRAM read-data pins for the flow's repairs, are not written.
- The leaf probes and trials A to C ran on one or two threads beside the
  route stage, on copies of run33's databases; their scripts were
  session probes and are not in the repository. Trial A and C's figures
  are placement estimates.
- The setup path of runs record 16 (the reset synchronizer's falling
  output into the gate-open net) is met by one resized cell; no exception
  was written for it.
- The reset synchronizers still run in idle (about 34 uW).

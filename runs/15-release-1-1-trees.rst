run30: release 1.1, trees from the OCC's root OR and the valid samples behind their own gates
=============================================================================================

This session took the fourth attempt at clock insertion, clock-pin slew
and the idle ratio, aimed at their cause: the depth of the trees and what
stays clocked in idle. It changed the RTL of the clock controller and of
the port valid samples, rebuilt the clock stage, judged each step at the
clock stage and once at global routing, and then ran the flow once from a
fresh clone.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - End
   * - run30
     - 7dae684, a fresh clone, ``make signoff NUM_CORES=8 ROUTE_CORES=14
       SIGNOFF_RECORD=--record``, build folder empty at the start
     - failed in the route stage at 09:10, in the first ECO round's antenna
       routing (DRT-0352), with no final database, no views and no sign-off

Changes
-------

- The root gates moved into the OCCs (commit d9a7ae6). Each OCC has a root
  gate on the buffered pin, enabled by its functional window and by the
  domain's run or wake, and a root OR with the shift branch. The trees hang
  one gate (0.42 ns at ss) below the pin's gate instead of two.
- The valid samples of the sample and AXI4-Lite ports sit behind gates
  that their valid or their own value opens (commit 71d64f4), so they and
  their balancing chains no longer toggle in idle.
- The clock stage (commit 22f00a2): clkbuf_16 leaves within 80 fF under
  close unit gates, one last clkbuf_2 a gate in shared balancing chains,
  late balancing cells out and early ones in, in rounds, after balancing.
- The clock port buffers became clkbuf_2 (commit 7dae684). Without any,
  the pins drove the OCC gates directly and the core domain came to
  3.496 ns, but sign-off's electrical check wants a buffer at every
  switching port.

Clock stage
-----------

Each change was judged on the placed database of its commit, with the
clock report at ss (placement estimates with the trunk wire).

.. list-table:: Insertion and skew at the clock stage, ss_100C_1v60 (ns)
   :header-rows: 1

   * - Build
     - core func
     - fir func
     - cfg func
     - core shift
     - fir shift
   * - run23 (release 1.0 structure)
     - 4.179
     - 3.632
     - -
     - 5.102
     - 3.658
   * - valid gates only
     - 3.708 to 4.237
     - 3.399 to 3.664
     - 3.846 to 4.005
     - -
     - -
   * - no port buffers, late pads out at the clock stage
     - 3.447 to 3.962
     - 3.203 to 3.490
     - 3.554 to 3.843
     - 4.926
     - 3.878
   * - and buffered leaves, one last clkbuf_2 a gate
     - 3.463 to 3.850 (the stage's own arrivals)
     - 3.142 to 3.471 (the same)
     - -
     - -
     - -
   * - root gate in the OCC, pad rounds
     - 3.049 to 3.496
     - 2.755 to 3.141
     - 3.232 to 3.478
     - 4.647
     - 3.576
   * - clkbuf_2 port buffers, run30
     - 3.342 to 3.802
     - 3.035 to 3.415
     - 3.462 to 3.602
     - 4.198 to 4.658
     - 2.991 to 3.341

Two trials did not stay. scan_clk chains with an even count of inverters
at up to 1.8 mm loaded the pin with a clkinv_16, so shift reached the fir
OCC in 0.66 ns against 0.42 ns, and the chains went back to their
release 1.0 rule. The first root-gate build left the registers hung
directly on the root net unbalanced (fir skew 1.06 ns), since balancing
looked for them under a gate; the root OR's registers now count as the
root gate's did. A single round of early pads left the core skew at
0.616 ns, because a clkbuf_2 ahead of a clkinv_16 also unloads its parent
and makes the siblings earlier; reading the arrivals again each round
brought it to 0.447 ns.

Global routing of run30 had no overflow (met1 28%, met2 34%, met3 14%,
met4 15%), with setup +0.11 ns and hold +0.05 ns after repair (run23:
+0.14 and +0.08 ns).

Routing
-------

Global routing repeated the experiment build's to the byte (the same
``groute.odb``). Detailed routing on 14 threads took 2 h 56 min
(05:23 to 08:19), against 1 h 41 min in run23: it reached 2 violations at
the 49th iteration and held there through two stubborn-tile iterations of
12 and about 35 minutes before the 53rd ended at 0. The six antenna rounds
found 78, 21, 11, 5, 4 and 1 nets, and each routing after them converged to
0 violations.

.. code-block:: text

   == routed, extracted
   worst slack max -0.18      worst slack min 0.02      tns max -0.23
   eco round 1: cfg_clk pin 3.619 ns, mean of 105 AXI4-Lite port registers 3.689 ns
   remove_late_pads clk_core: earliest 3.510 ns, latest 3.935 ns by the removed cells' delays
   remove_late_pads: 9 cells out (transform store words, 0.196 to 0.206 ns each)
   add_early_pads: 3 cells in (fir leaves of 8 and 9 registers)
   eco round 1: 42 clock leaves over 0.2 ns split
   eco round 1: 386 cells new, resized or moved; 918 nets routed again

The ECO round's own routing of 918 nets converged to 0 violations. Its
antenna round then found 12 nets, and ``repair_antennas`` put in 79
diodes and rerouted 38 nets (the largest of degree 79), after which
detailed routing stopped at once:

.. code-block:: text

   antenna round 1: 12 nets
   [WARNING GRT-0243] Unable to repair antennas on net with diodes.
   [INFO GRT-0015] Inserted 79 diodes.
   [INFO GRT-0009] rerouting 38 nets.
   [ERROR DRT-0352] Input route guides are congested.
   Error: route.tcl, 207 DRT-0352

``route_again`` routes again only on pins without access points, so the
stage ended there, and run30 has no final database, views or sign-off, and
the own checks on the final netlist did not run. run23's first ECO round
found 20 nets and 45 violations in the same step and routed them. The cause
in run30 (which guides, and whether the diodes or the 42 new leaf drivers
crowd them) is not found yet; the route stage needs a way past it before
the next run, for instance routing again with the new diodes' guides
rebuilt. The figures below are measured on the routed
database that the stage saved after the antenna rounds (``routed.odb``),
with the stage's own extraction at ss and ff for the clock report and
sign-off's power check, on the stage ``routed``, for the idle ratio. The
ECO changes both: its first round alone took 0.10 ns off the core
domain's latest arrival by its own reading.

.. list-table:: Clock insertion, routed before the ECO, against run23's final database (ns)
   :header-rows: 1

   * - Domain and mode
     - run30, ss
     - run30, ff
     - run23, ss (final)
   * - core, func and capture
     - 3.510 to 4.033, skew 0.523
     - 1.265 to 1.548
     - 3.812 to 4.409, skew 0.598
   * - core, shift
     - 4.489 to 5.012
     - 1.645 to 1.955
     - 4.834 to 5.432
   * - fir, func and capture
     - 3.152 to 3.704, skew 0.552
     - 1.133 to 1.422
     - 3.432 to 3.918, skew 0.486
   * - fir, shift
     - 3.112 to 3.628
     - 1.109 to 1.393
     - 3.459 to 3.945
   * - cfg, func and capture
     - 3.563 to 3.763, skew 0.201
     - 1.239 to 1.345
     - 3.981 to 4.080, skew 0.099
   * - ``cfg_clk`` against the AXI4-Lite port registers
     - -0.070
     - -0.025
     - -0.081 (ss), +0.006 (ff)

clk_fir and clk_cfg meet 3.8 ns in every mode for the first time. clk_core
misses by 0.23 ns in func and capture and by 1.21 ns in shift.

Sign-off's power check on the same routed database (stage ``routed``, tt,
with its own extraction), read by ``scripts/idle_ratio.py``:

.. code-block:: text

   run               window ns   cells mW   clock mW  clock %  leakage mW
   test=workload       8035178     1.1964     0.4863     40.6      0.0005
   test=idle            813840     0.1695     0.1107     65.3      0.0005
   idle ratio 14.16% (limit 15%)
   IDLE RATIO PASS
   test=idle_block       813840     0.1694     0.1107     65.4      0.0005
   idle ratio 14.16% (limit 15%)

Idle power fell from 0.2333 to 0.1695 mW (run23's final database against
run30's routed one), and the workload from 1.2501 to 1.1964 mW. The ratio
is within the limit but over the 13% aim, and the ECO's cells will move it
a little. What still runs in idle is 0.111 mW of clock network (the OCC
gates and ORs, the port buffers, the cfg gate and the always-on wires) and
the reset synchronizers.

Sign-off's clocks check on the same database (``signoff run --only clocks``,
stage ``routed``) passed 17 of 21 items:

.. code-block:: text

   port_skew/func/ss_100C_1v60/clk_fir   pass  0.27038 ns (at most 0.5); 0 of 47 port registers over
   port_skew/func/ss_100C_1v60/clk_cfg   pass  0.086566 ns (at most 0.71424); 0 of 106 port registers over
   slew/func/tt_025C_1v80                fail  193.69 ps (at most 150), u_xform/measuring$_DFF_PN0_/CLK; 10 of 21306 pins over
   port_skew/shift/ss_100C_1v60/scan_clk fail  2.0227 ns (at most 1.2), u_clkrst/u_core_wake_sync/q$_DFF_PN1_/CLK
                                               at 2.273, mean 4.296; 1 of 16 port registers over

The clock-pin slew is read before the ECO's 42 leaf splits: 10 pins over
150 ps at tt against 78 on run23's final database. The port skew in shift
is new. The placement stage joins the scan domains end to end, and the
two-flop domain of the core wake synchronizer, on the always-on clock
about 2 ns ahead of the trees, came last, so it ended chain 7 at
``scan_out[7]``. Commit 61d91df joins the always-on domains before the last
tree domain and keeps chain boundaries off them. On its placed database
every chain begins and ends in a tree domain and the chain check passes,
but no full run has used it.

What was not done
-----------------

- The route ECO's rounds, the final database, the views and sign-off did
  not run on release 1.1, so setup, hold, slew, capacitance, routing, DRC,
  LVS, antennas, port skew and the clock-pin slew of release 1.1 are not
  known. run23 (runs, record 14) stays the latest sign-off.
- The idle ratio was not measured at the placement stage: sign-off's power
  check extracts the routed wires and stops on a placed database
  ("extraction found no routed net").
- The reset synchronizers (ten flip-flops, about 34 uW) still run in idle.
  Gating them changes how the clock report, the balancing and the reset
  release delay classify them, and this session did not try it.

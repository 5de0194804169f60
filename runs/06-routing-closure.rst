Routing: overflow removed, detailed routing to zero violations
================================================================

Runs of 2026-12-22/23 from the repair database of runs/05, each in a build
folder of its own (flow1 to flow5 under build/), all at 6 threads for the
stages and 8 for detailed routing.

Cause of the overflow
---------------------

Cell area per 100 um square of the repair database showed one spot at 0.90
(the rest of the logic at 0.55 to 0.65): x 2,200 to 2,300 um, y 600 to
800 um, in the transform store. Its cells:

.. code-block:: text

   6043 um2  230  u_xform/u_store/g_word[N].value[N]  sdfxtp_1
   5285 um2  176  clock_repeater_N                    clkinv_16
   1239 um2   55  u_xform/u_store/g_word[N].u_gate    sdlclkp_4
    788 um2  105  clock_repeater_N                    clkbuf_4
    601 um2  120  clock_repeater_N                    clkbuf_2

The store's 64 word gates stand side by side, each word's 40 registers
spread over 600 to 860 um (the placer groups the registers by bit, for the
read multiplexers). The clock stage gave each word five clkinv_16 and the
balancing gave each word gate a delay chain of its own, all at the gate.

Changes, judged at global routing
---------------------------------

- Balancing: groups on one net that need the same delay and stand within
  100 um share one chain (flow/cts.tcl). Shared across the die at first, the
  chains' wire raised the latest arrival by 0.6 ns (core) and 1.2 ns (fir);
  the 100 um square removed that.
- Root gates: sinks within 250 um of a root gate, which are the gates moved
  onto the 150 um ring, hang on buffers beside it. Before, the path to a
  filterbank line ran from the root gate out along the trunk to the centroid
  of all root sinks and back (four clkinv_16, 1.2 ns). Clock stage estimate,
  ss, func: core 3.81, fir 3.70, cfg 3.68 ns (flow2), against 4.49, 4.16 and
  4.28 ns without it on the same placement (flow1).
- Leaves of 40 registers instead of 21 (flow1, flow2): global routing
  reached 0 overflow; see below for why this was taken back.
- flow/groute.tcl: global routing without -allow_congestion (it stops on
  overflow), then repair_design, setup and hold repair with global-route
  parasitics, each followed by an incremental re-route, then antenna repair
  on the global route (5 iterations, 2,033 + 610 + 220 + 72 + 49 diodes,
  8 nets left).
- Flow constraints: scan ports carry the shift budgets. Shift hold at ff
  was -2.19 ns at scan_in (the flow had false-pathed it, so repair never saw
  the 5.9 ns of insertion behind the pin); after the change +0.076 ns.

flow2, global route (tool's report):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            829868        214908           25.90%             0 /  0 /  0
   met2            619560        191444           30.90%             0 /  0 /  0
   met3            509969         84588           16.59%             0 /  0 /  0
   met4            484638         57717           11.91%             0 /  0 /  0
   Total          2444035        548657           22.45%             0 /  0 /  0

Per-mode slack on that database (flow/report_slack.tcl, placement
estimates): func setup +0.338, hold +0.076; shift setup +1.128, hold
+0.076; capture setup +0.267, hold +0.076 ns.

A trial with layer adjustments 0.6, 0.45, 0.2, 0.15 (flow3) moved 67,000
units of demand from met1 to met3 and also ended with 0 overflow, but
repair left -1.87 ns (flow constraints) against -0.13; it was stopped once
flow2's detailed routing had converged.

Detailed routing (flow2)
------------------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 57785.
   [INFO DRT-0199]   Number of violations = 23881.
   [INFO DRT-0199]   Number of violations = 21625.
   [INFO DRT-0199]   Number of violations = 2965.
   [INFO DRT-0199]   Number of violations = 156.
   [INFO DRT-0199]   Number of violations = 33.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:55:13, elapsed time = 00:24:07
   [INFO ANT-0002] Found 65 net violations.

The 65 antenna nets (72 violations: met3 28, met1 25, met4 17, met2 2) are
SRAM inputs and outputs and long data nets. Diodes on the routed database
in a new session, then detailed routing again, stopped three times on
``[ERROR DRT-1231] Pin ... RESET_B does not have access point`` on reset
nets that no diode touched (taking that net's wires off and routing again
moved the error to the next such pin). The route stage now repairs
antennas in the same session as detailed routing.

Sign-off on the routed database
-------------------------------

``signoff run signoff/anc.toml --only corners,parasitics,slack,clocks,electrical
-D flow=build/flow2 -D stage=route`` (before antenna repair):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   9 of 28 items passed
   PASS  corners      15 of 15 items passed
   FAIL  slack        54 of 63 items passed
         fail setup/func/ss_100C_1v60: -0.44804 ns, u_xform/rd_addr_q[0]$_DFFE_PP_/Q to u_xform/rd_q[38]$_DFF_P_/D; 6 of 45106 endpoints miss
         fail hold/func/ff_n40C_1v95: -0.049279 ns, u_xform/wr_data_q[33]$_DFFE_PP_/Q to u_xform/u_store/g_word[54].value[33]$_DFF_P_/D; 4 of 44935 endpoints miss
         fail setup/shift/ss_100C_1v60: -0.2056 ns, rst_fir_n to u_xform/block_cycles[1]$_DFFE_PN0P_/D; 20 of 45071 endpoints miss
   FAIL  clocks       18 of 21 items passed
         slew/func/tt_025C_1v80: 1253.7 ps (at most 150), u_nlms/wb_sum[7]$_DFFE_PN0P_/CLK; 3881 of 21304 pins over

Electrical: at ss 798 pins over their slew limit, of them the SRAM inputs
(Liberty limit 0.04 ns, now listed under [[timing.macro_pin]]) and 610
other pins over 1.5 ns, worst 3.1 ns on a nand2_1 whose net was routed
1,343 um for 390 um between its pins; 87 pins over their capacitance limit.
Port skew passed in every mode and corner.

The clock slew failure comes from the 40-register leaves: the worst leaf is
a clkinv_16 with 39 registers over 62 x 734 um and 3,415 um of routed wire.
Leaves went back to 21 registers (the shared chains and root buffers stay),
and the repair margins rose: setup 0.30 ns, hold 0.15 ns, slew and
capacitance 20% (flow5).

flow5: the run signed off (commit 4369362)
------------------------------------------

Built in an empty folder by ``make signoff FLOW_BUILD=build/flow5
SIGNOFF_RECORD=--record`` from commit 4369362 (stages on 6 threads,
routing on 8), synthesis to sign-off.

Clock stage estimate (ss, func, placement parasitics): latest core 3.822,
fir 3.691 ns after balancing; cfg_clk pin 3.398 ns against 3.447 ns at the
AXI port registers. Repair after the tree: 414 hold buffers at a hold margin
of 0.10 ns (1,784 at 0.15 in a trial on the same placement).

Global routing with met2 0.35 and met3 0.15 (leaves of 21, branches as
before): 0 overflow; with 0.45 and 0.35 the same database overflowed by 162
(met3 140) at the transform store, and 532 with leaf repeaters at their
registers' centroid.

.. code-block:: text

   Total          2706163        551428           20.38%             0 /  0 /  0
   == global route
   worst slack max -1.54
   worst slack min -0.01
   == after repair
   worst slack max 0.28
   worst slack min 0.05

Route stage, one session (87 minutes):

.. code-block:: text

   detailed routing   60327 26170 24465 3733 228 24 13 2 2 0 violations (27:43)
   antenna round 1    78 nets, 530 diodes, re-route 9278 ... 0 (7:09)
   antenna round 2    14 nets, 128 diodes, re-route 2126 ... 0
   antenna round 3    2 nets; 1 left
   == routed, extracted
   worst slack max 0.59
   worst slack min -0.02
   ECO: 111 slew, 34 capacitance and 2 fanout misses (96 resized, 26
        buffers), 107 hold endpoints (108 hold buffers);
        eco: 438 cells new, resized or moved; 848 nets routed again
   antenna round 1    13 nets; round 2: 1 net; then 0

Sign-off (``make signoff``, 38 minutes for signoff's run at -j 8):

.. code-block:: text

   PASS  lock design size bench structure equiv coverage placement crossings
         grid gatesim parasitics slack corners antenna power macros
         constrained exceptions sdc mutants ir routing rtl lvs drc goals
   FAIL  electrical   12 of 28 items passed
         fail slew/func/ss_100C_1v60: 21 pins over; worst u_fir/u_hist/u_ram/addr1[7] 4.074 ns (at most 1.5)
         fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_fir/u_hist/u_ram/dout1[24] 30.69 fF (at most 27.56)
         fail port_buffers: 2 ports meet logic with no buffer or pad between: clk_core, clk_fir
   FAIL  clocks       18 of 21 items passed
         fail slew/func/tt_025C_1v80: 718.07 ps (at most 150), u_fir/drop_count[1]$_DFFE_PN0P_/CLK; 205 of 21304 pins over
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=19.564 period_ns=11.904 setup_slack_ns=0.09625 hold_slack_ns=0.050182 ...
   SIGNOFF FAIL anc (not signed off): 27 passed; failed: clocks, electrical

Static IR drop at the workload's power, fed at the 80 VDD and 81 VSS met5
pin shapes: VDD 0.274 mV (0.02%), VSS 0.177 mV (0.01%).

Own checks (build/signoff/own): scan shift through all 8 chains on the
final netlist passed (562 s in Icarus); chain balance, lockups and chain
ends passed; floorplan targets passed; OCC, four-state, gating and RAM-init
tests passed (37 of 37 in the last). Insertion and skew failed in every
mode and corner (extracted views, the flow's extraction rules):

.. code-block:: text

   func     ss_100C_1v60   core       18766     3.458     4.189     0.731  fail (insertion over 3.8 ns)
   func     ss_100C_1v60   fir         2234     3.193     4.051     0.858  fail (insertion over 3.8 ns)
   func     ss_100C_1v60   cfg          304     3.449     3.589     0.140  pass
   func     ff_n40C_1v95   core       18766     1.248     1.782     0.534  pass
   func     ff_n40C_1v95   fir         2234     1.202     1.831     0.630  fail (skew over 0.6 ns)
   shift    ss_100C_1v60   core       19070     4.632     5.457     0.826  fail (insertion over 3.8 ns)
   shift    ss_100C_1v60   fir         2234     4.413     5.271     0.858  fail (insertion over 3.8 ns)
   func     ss_100C_1v60   cfg_clk pin 3.510 ns, mean of 105 AXI4-Lite port registers (clk_cfg) 3.512 ns, difference -0.002 ns  pass

The idle ratio first stopped on its own parser (signoff 1.6 writes each
figure as a table with a value); fixed, and its eight bad-input cases
caught again. On the two power reports of this run:

.. code-block:: text

   run               window ns   cells mW   clock mW  clock %  leakage mW
   test=workload       8288825     1.3471     0.6512     48.3      0.0013
   test=idle            817150     0.3797     0.3082     81.2      0.0013
   idle ratio 28.19% (limit 15%)
   IDLE RATIO FAIL

The misses are listed in signoff/pending. ``signoff run --only
clocks,electrical`` on the same database then read clocks OPEN and
electrical FAIL, on port_buffers alone, which was added to the list. Not yet tried: splitting clock
leaves by span as well as count, tie cells split per load, and tracing the
idle run's clock power to its nets.

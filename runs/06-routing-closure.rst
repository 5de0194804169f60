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

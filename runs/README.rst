Runs
====

One row for each run that decided something, newest last. Slack is the
worst setup and hold slack in ns at ss_100C_1v60 (setup) and ff_n40C_1v95
(hold), func mode, from the stage's own report; estimates from placement
unless the stage says routed. Records of the runs follow the table.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2, cells)
   * - 01-detail-place-rows
     - d24d567
     - detailed placement, failed (DPL-0033)
     - -
     - -
     - -
     - -
     - -
     - -
   * - 02-placement-trial
     - 063e130
     - detailed placement
     - -16.750
     - -597.2
     - -
     - -
     - -
     - 3,032,154 incl. SRAMs
   * - 02-placement-trial
     - 42d3f4f
     - detailed placement
     - -0.469
     - -2.351
     - -
     - -
     - -
     - 3,028,035 incl. SRAMs
   * - 03-clock-tree-trial
     - d721161
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - -
   * - 04-clock-tree-rework
     - ba9a856
     - clock tree (own trees)
     - -
     - -
     - -
     - -
     - -
     - -
   * - 05-first-full-pass
     - 12765b1
     - repair after the tree; global routing stopped
     - -0.145
     - -0.833
     - +0.079
     - 468 (bounded trial)
     - -
     - -
   * - 05-first-full-pass
     - 5a9691e
     - detailed routing started, 20,596 violations after 2 iterations
     - -
     - -
     - -
     - 318
     - -
     - -

   * - 06-routing-closure (flow2)
     - a0d9029
     - detailed routing, 0 violations; 65 antenna nets
     - -0.448 routed (sign-off)
     - -
     - -0.049 routed (sign-off)
     - 0
     - 0
     - -
   * - 06-routing-closure (flow5)
     - 4369362
     - GDS and full sign-off
     - met (sign-off, every mode and corner)
     - 0
     - met
     - 0
     - 0 (routing); drc see record
     - 90,932 cells without taps and fill
   * - 07-clock-arrangement
     - fb59b65 (K1)
     - clock stage, arrangements A to H and K1
     - -
     - -
     - -
     - -
     - -
     - -
   * - 08-signoff-run
     - 39e9855
     - GDS, views and full sign-off (release 1.0)
     - -0.012 (shift, ss; func +0.001)
     - -0.012
     - -0.076 (shift, ff; func +0.058)
     - 0
     - 0
     - 1,074,086 um2 of cells, 93,660 placed cells
   * - 08-signoff-run (sign-off ECO)
     - 31c00c6
     - ECO repaired before routing; detailed routing stopped, reverted
     - +0.09 (shift, before routing)
     - -
     - +0.05 (shift, before routing)
     - -
     - 186,871 in the first iteration
     - -
   * - 09-shift-and-clock-layers
     - 94af8e4
     - GDS, views and full sign-off
     - +0.180 (func, ss; shift +0.223)
     - 0
     - +0.079 (every mode, ff)
     - 0
     - 0 (router); 2,329 met3 min-area (sign-off)
     - 1,066,140 um2 of cells
   * - 10-eco-clock-leaves-antenna-routing (run12)
     - 8e00762
     - route stage stopped in the antenna repair (GRT-0183) after detailed routing
     - -
     - -
     - -
     - 0
     - 0 (router)
     - -
   * - 10-eco-clock-leaves-antenna-routing (clock-leaf trial 2)
     - 8e00762 with the change of f1d1bb4 (scratch clone, 4 threads)
     - global routing; 58 clock pins over 150 ps at tt (355 before)
     - +0.24 (after repair)
     - 0
     - +0.07
     - 0
     - -
     - -
   * - 10-eco-clock-leaves-antenna-routing (run15)
     - 3a245ae
     - GDS, views and full sign-off
     - +0.210 (func, ss; shift +0.352)
     - 0
     - +0.082 (every mode, ff)
     - 0
     - 0 (router); sign-off see record
     - -
   * - 11-clock-pin-slew-and-cfg-clk (run16)
     - 56b7394
     - stopped by hand in detailed routing (iteration 22, 2 violations)
     - +0.24 (global route)
     - 0
     - +0.07 (global route)
     - 0
     - -
     - -
   * - 11-clock-pin-slew-and-cfg-clk (clock-stage trials)
     - 56b7394 and variants (scratch folders, run16's placement)
     - clock stage, some to global routing; latest insertion and leaf slew in the record
     - -
     - -
     - -
     - 0
     - -
     - -
   * - 11-clock-pin-slew-and-cfg-clk (run17)
     - aa45462
     - route stage, first ECO round: incremental global routing still running after over an hour
     - -0.43 (routed, extracted, before the ECO)
     - -1.85
     - +0.03
     - 0
     - 0 (router, before the ECO)
     - -
   * - 11-clock-pin-slew-and-cfg-clk (split in the repair stage)
     - f471272 (scratch folder from run16's placement, 8 threads)
     - global routing
     - +0.12 (after repair)
     - 0
     - +0.09
     - 0
     - -
     - -
   * - 11-clock-pin-slew-and-cfg-clk (split, both leaves moved)
     - 1f41509 (scratch folder from run16's placement, 8 threads)
     - global routing; 3 leaves over 150 ps at tt (estimates)
     - +0.13 (after repair)
     - 0
     - +0.09
     - 0
     - -
     - -
   * - 12-route-stage-legalization (run18)
     - 32dfdb8
     - route stage stopped in the first antenna round (DPL-0033)
     - +0.13 (global route)
     - 0
     - +0.09 (global route)
     - 0
     - 0 (router, before the antenna rounds)
     - -
   * - 12-route-stage-legalization (run18 resumed, exp18)
     - 8f9de81 (route stage in three sessions, reverted)
     - a new session's detailed routing on a saved routed database: 4,312 violations left (run18), DRT-1010 (exp18)
     - -
     - -
     - -
     - -
     - 4,312
     - -
   * - 12-route-stage-legalization (run19)
     - efacf73
     - route stage stopped after the first ECO round on 2 antenna nets
     - -0.38 (routed, extracted, before the ECO)
     - -1.00
     - +0.06
     - 0
     - 0 (router, after the ECO round)
     - -
   * - 13-root-gate-enable (run20)
     - bae8e88
     - sign-off, from the route stage's database after ECO round 1: SIGNOFF FAIL (routing, drc, slack, record; clocks open)
     - -0.139 (ss, func and capture)
     - -0.139
     - +0.012 (ff)
     - 0
     - 1 routing, 2 DRC (m3.2, one trunk step)
     - 1,073,889, 93,160
   * - 13-root-gate-enable (run21)
     - d51c567
     - detailed routing, stopped by hand (would repeat run20)
     - +0.13 (global route)
     - 0
     - +0.09 (global route)
     - 0
     - -
     - -
   * - 13-root-gate-enable (exp22)
     - 49f324a
     - global route
     - +0.14 (global route); root gate enable +0.273
     - 0
     - +0.08 (global route)
     - 0
     - -
     - -
   * - 13-root-gate-enable (run22)
     - 49f324a
     - sign-off: SIGNOFF FAIL (routing, drc, slack on hold, electrical; clocks open)
     - +0.286 (ss, func)
     - 0
     - -0.439 (ff), -0.153 (ss)
     - 0
     - 6 routing, 12 DRC (m3.2 on two trunks)
     - 1,078,518, 93,327
   * - 14-trunk-rule-kept (run23)
     - 931cda2
     - sign-off: SIGNOFF OPEN (clocks open: clock-pin slew; no check failed)
     - +0.207 (ss, func)
     - 0
     - +0.076 (ff)
     - 0
     - 0
     - 1,074,013, 92,999
   * - 15-release-1-1-trees (run30)
     - 7dae684
     - route stage, failed in the first ECO round's antenna routing (DRT-0352); no sign-off
     - -0.18 (ss, routed before the ECO)
     - -0.23
     - +0.02 (routed before the ECO)
     - 0
     - 0 after detailed routing and six antenna rounds
     - -
   * - 16-release-1-1-signoff (run31)
     - d2ddcd9
     - sign-off, SIGNOFF FAIL (slack, electrical; clocks open)
     - -0.075 (ss, sign-off)
     - -0.278 (5 endpoints)
     - +0.014 (ff, sign-off)
     - 0
     - clean (sign-off drc and routing)
     - 1,067,483 cell area, 91,654 cells
   * - 17-eco-rounds-signoff (run33)
     - 58d40e5
     - sign-off, SIGNOFF FAIL (electrical; clocks open)
     - +0.350 (ss, sign-off; +0.197 in shift)
     - 0
     - +0.080 (ff, sign-off)
     - 0
     - clean (sign-off drc and routing)
     - 1,068,146 cell area, 91,741 cells
   * - 18-design-faults (run35)
     - df7c5a2
     - detailed routing, stopped when the session landed (108 violations after iteration 25)
     - -0.06 (global routing, estimate)
     - -0.06
     - +0.06 (global routing, estimate)
     - 0
     - -
     - 91,296 cells after global routing
   * - 19-routing-hotspots (run37)
     - efeb262
     - detailed routing, stopped at the 46th iteration (1 violation from the 35th)
     - +0.12 (global routing, estimate)
     - 0
     - +0.02 (global routing, estimate)
     - 0
     - -
     - 93,368 instances without taps and SRAMs after global routing (run35 by the same count: 91,350)
   * - 19-routing-hotspots (run38)
     - 3ccd803
     - route stage, failed in the first antenna round's placement check (DPL-0033) after detailed routing reached 0 violations at the 21st iteration
     - +0.18 (global routing, estimate)
     - 0
     - +0.02 (global routing, estimate)
     - 0
     - 0 after detailed routing
     - 93,407 instances without taps and SRAMs after global routing
   * - 19-routing-hotspots (run39)
     - ab8b7ec
     - route stage, ECO round 1's antenna rounds, stopped when the session landed
     - -0.48 (routed and extracted, before the ECO)
     - -2.74
     - -0.01 (routed and extracted, before the ECO)
     - 0
     - 0 after detailed routing and four antenna rounds
     - -
   * - 20-mended-rtl-signoff (run40)
     - 99270fd
     - sign-off, SIGNOFF OPEN (clock-pin slew; 27 checks passed), own checks FAIL (insertion, idle ratio) (floorplan to global routing copied from run38's build)
     - +0.190 (sign-off, ss)
     - 0
     - +0.034 (sign-off, ff)
     - 0
     - 0 (sign-off routing and DRC)
     - 89,024 logic cells and 6,147 antenna diodes in the final database (taps, fill, decap and SRAMs left out)
   * - 21-clock-leaf-parents (run41)
     - 15ca2b3
     - clock ECO stage after the route stage, stopped by hand in its first extraction, before routing
     - +0.190 (route stage's last extraction, run40's)
     - 0
     - +0.034
     - -
     - -
     - -
   * - 21-clock-leaf-parents (run42)
     - 107c2e7
     - route stage, crashed (signal 11 in pin access) in the first ECO round's detailed routing
     - -0.48 (routed, extracted, before the ECO)
     - -2.74
     - -0.01 (routed, extracted, before the ECO)
     - 0
     - 0 after detailed routing and four antenna rounds
     - -
   * - 21-clock-leaf-parents (run43)
     - b051610
     - global-routing stage, stopped by hand in the incremental routing after the clock mend
     - -1.39 (global route, before its repairs)
     - -42.69
     - -0.02
     - -
     - -
     - -
   * - 21-clock-leaf-parents (run44)
     - fcb8966
     - global-routing stage, failed on EST-0104 after the clock mend
     - -1.39 (global route, before its repairs)
     - -42.69
     - -0.02
     - -
     - -
     - -
   * - 21-clock-leaf-parents (run45)
     - 1f484e3, scripts/trial_repair_clock_slew.tcl as the repair stage (now a patch)
     - global-routing stage, failed with congestion (GRT-0116, 2,188 edges of overflow, 812 on met3 and 1,014 on met4)
     - +0.11 (repair stage)
     - 0
     - -0.20 (repair stage)
     - 2,188
     - -
     - -
   * - 22-clock-buffer-pairs (run46)
     - eabf3b4
     - route stage, crashed (signal 11 in pin access) in the first ECO round's detailed routing, after the buffer pairs
     - -0.48 (routed, extracted, before the ECO)
     - -2.74
     - -0.01 (routed, extracted, before the ECO)
     - 0
     - 0 after detailed routing and four antenna rounds
     - -
   * - 22-clock-buffer-pairs (run47)
     - 699c6f8
     - route stage, second ECO round's antenna repair running when its session ended; the build folder did not survive
     - +0.155 (first ECO round's extraction)
     - 0
     - +0.059 (first ECO round's extraction)
     - 0
     - 0 after the second round's detailed routing
     - -
   * - 23-clean-rebuild (run48)
     - 395b392
     - sign-off, SIGNOFF FAIL (electrical: one clkbuf_2 over its capacitance; clock-pin slew open; 26 checks passed), own checks FAIL (insertion and skew, idle ratio); built from an empty folder
     - +0.265 (sign-off, ss)
     - 0
     - +0.036 (sign-off, ff)
     - 0
     - 0 (sign-off routing and DRC)
     - 89,735 logic cells and 5,580 antenna diodes in the final database (taps, fill, decap and SRAMs left out)
   * - 23-clean-rebuild (run49)
     - dc5ca56
     - stopped by hand in global routing to start run50; clock stage to repair built in the run, floorplan to detailed placement copied from run48's build
     - -
     - -
     - -
     - -
     - -
     - -
   * - 23-clean-rebuild (run50)
     - 5be8897
     - route stage, crashed (signal 11 in pin access) in the second ECO round's detailed routing; clock stage on built in the run, floorplan to detailed placement copied from run48's build
     - +0.142 (first ECO round's extraction)
     - 0
     - +0.039 (first ECO round's extraction)
     - 0
     - 0 after detailed routing and six antenna rounds
     - -

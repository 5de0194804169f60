First full pass: global routing does not converge
=================================================

``make gds NUM_CORES=8`` from the 18:3x placement, through the clock stage,
repair, global and detailed routing.

Repair after the tree (flow constraints, both corners) ended with setup
-2.56 ns in a flow-only path and hold +0.08 ns after 453 hold buffers. In
func the placement estimate then read, from ``flow/report_slack.tcl``:

.. code-block:: text

   func  max  slow  clk_core  endpoints  38706  wns   -0.145  tns     -0.833
   func  max  slow  clk_fir   endpoints   5618  wns    0.037  tns      0.000
   func  max  slow  clk_cfg   endpoints    679  wns    2.293  tns      0.000
   func  min  fast  clk_core  endpoints  38706  wns    0.079  tns      0.000

Global routing ran round after round of 50 extra iterations for 35 minutes
and was stopped. A bounded trial (5 congestion iterations) on the same
database gave:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            828522        217519           26.25%             1 /  0 / 14
   met2            619560        208460           33.65%             0 /  2 / 304
   met3            509969         88327           17.32%             2 /  0 / 24
   met4            484638         73119           15.09%             0 /  3 / 126
   Total          2442689        587425           24.05%             3 /  5 / 468

Usage is a quarter of the resources, so the overflow is local. The report's
sources were mostly ``u_nlms`` and ``u_xform`` nets and clock nets, in two
places: south of ``u_sbhist`` between the core root and the west (x 1,400 to
1,600 um, y 1,600 to 2,200 um) and at the weight SRAMs' pins (x 2,000 to
2,200 um, y 200 to 600 um). An earlier trial with all clock nets on met3 and
met4 gave 1,021 overflows (met3 704); with clocks allowed on met2 the met3
overflow fell to 24. A trial at placement density 0.4 stopped with GRT-0229
(2,206 against 2,200 on one edge) at the core root, where the clock stage had
moved 40 gates and their double-width trunks to one point.

Changes (commit 4bc3296 and after): clock nets on met2 to met4, gates moved to
the root stand on a 150 um ring toward their registers, only gates whose
registers spread over 1,200 um move (the transform store's words stay local),
and global routing is bounded to 10 congestion iterations. With 341 trunk
nets on the double-width rule, a trial still gave 564 overflows, and the
flow run did not converge: global routing drops the rule from one congested
net at a time and restarts its extra iterations each time (177 iterations
and 39 of the 341 nets in 50 minutes).

With the rule on the 21 trunks over 1,000 um only (commit 5a9691e),
global routing of the flow run finished in 2.5 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            828507        207204           25.01%             1 /  1 / 8
   met2            619560        202805           32.73%             1 /  2 / 36
   met3            509969         94140           18.46%             4 /  1 / 267
   met4            484638         63229           13.05%             0 /  1 / 7
   Total          2442674        567378           23.23%             6 /  5 / 318
   [INFO GRT-0012] Found 1097 antenna violations.

Antenna repair then inserted diodes and re-routed the touched nets
incrementally, which stopped on the overflow left (``[ERROR GRT-0232]
Routing congestion too high``, 809 antenna violations at the second
iteration). The route stage now repairs antennas after detailed routing and
routes a second time. That run (commit 7ddf212) reached detailed routing,
whose first iterations read:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 55007.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 22680.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [INFO DRT-0199]   Number of violations = 20596.

The second detailed route, after antenna repair, then stopped:

.. code-block:: text

   [ERROR DRT-0352] Input route guides are congested.

So no routed database, DRC count, extracted timing or GDS exists. At this rate of convergence the
overflow left by global routing has to be removed before detailed routing
is worth its time.

Not yet tried, and the next steps: soft blockages or lower density over the
two hotspots, keeping the NLMS and transform logic off the channel south of
``u_sbhist``, and routability-driven global placement judged at global
routing.

Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and a second reading of the plan added five
cases. Each row gives the failing case, its severity, the fix taken into
the specification, and the test or run that covers it. Bench runs are named
by their ``+test`` value.

.. list-table:: First review
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Above 8 lanes the one fullband history macro cannot feed the lanes: 1,024 products need at least 128 cycles, so 12 lanes reach about 134 cycles against a limit of 98
     - high
     - Lanes held to 6 to 8; more would need a second history macro, which the requirements do not list
     - ``FIGURE latency_cycles`` in every run that sends samples
   * - 2
     - Two blocks' taps mix in one bank when block b's last tap lands after the next boundary
     - medium
     - Taps of block b are written during block b+1 and swap in at the check that opens block b+2; a late set skips its swap and counts an overrun
     - ``workload`` and ``adapt`` compare every sample after each swap; ``overrun``
   * - 3
     - A reference arriving during a burst has no history port and would overwrite a word that the burst still reads
     - medium
     - References are held in the period buffer and written at channel 3; a channel 3 during a running burst marks the period bad
     - ``burst``
   * - 4
     - An OCC built as a synchronized two-way switch gives no pulses with scan_clk held and loses shift edges on return
     - high
     - scan_clk gated by scan_en directly, held low across scan_en changes; the two pulses start from scan_en synchronized into the functional clock
     - OCC simulation, both domains, scan_clk held and running, several phases
   * - 5
     - A clk_cfg bypass mux turns scan_en into a clock edge and pulses the core side in a fir pattern
     - high
     - clk_cfg is a clock gate with the divider as its enable and scan_en as its test enable; the divider is held at 0 during shift
     - OCC simulation counts clk_cfg pulses
   * - 6
     - A sample period has no recognizable start, so references of two periods pair for good
     - high
     - Channel 0 opens every period; words before the first channel 0 are ignored; bad periods are dropped and counted
     - ``framing``, ``reset_fir``
   * - 7
     - A reset during a tap transfer offsets every later bank
     - medium
     - Tap FIFO words carry a first-tap flag; tapload drops words until one and abandons a partly written set
     - ``reset_fir``, ``reset_core``
   * - 8
     - Always-on logic alone is about 45% of the workload's power
     - high
     - Capture registers behind a gate enabled by ``smp_in_valid``, pointer synchronizers behind the domain gates, one wake request each way, OCC registers clocked only in test mode
     - idle ratio script on the final netlist
   * - 9
     - clk_cfg misses the 3.8 ns insertion cap and the other trees are at it
     - high
     - At most the OCC and two gates in series, clk_cfg made by a gate, root gates merged with the pulse gate position, double-width trunks
     - clock report script per domain, mode and corner from the first tree trial
   * - 10
     - The read ports do not all face the central band and 40 um channels are too narrow
     - medium
     - 60 um channels, read-address drivers in the channels and edge strips
     - global-route overflow and congestion map of the first routed trial
   * - 11
     - The delay-line estimate left out its read path
     - medium
     - Lines read by rotation with a fold store
     - cell count at the first synthesis

.. list-table:: Second reading
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - Capture pulses formed at the root gate leave the always-on branch and clk_cfg with many pulses in a core pattern
     - high
     - The two pulses are formed in the OCC's functional branch ahead of every branch point; root gates only gate idle and are held open in test mode
     - OCC simulation counts pulses at the OCC output and at a leaf of every branch
   * - 13
     - No unit clears the tap, history and weight RAMs, so the speakers start with noise, and a warm reset can play a mix of two tap sets
     - high
     - After each reset the domain clears its RAMs before it accepts samples; bank 0 is active after the clear; the secondary-path RAM is cleared and adaptation with it unloaded changes no weight
     - RAM-init test (tests/raminit: random RAM contents before reset, every RAM word zero after the clears, outputs equal to the model, warm fir reset with bank 0 half rewritten); ``reset_fir``, ``reset_core``
   * - 14
     - cfg_clk leaves the block unaligned with the AXI port registers, so AXI hold can fail
     - high
     - Delay cells ahead of the cfg_clk port buffer bring its edge at the pin to within 0.25 ns of the mean arrival at the AXI4-Lite port registers; the AXI budgets are widened by that 0.25 ns on both sides (input and output delays of -0.25 ns minimum and 11.25 ns maximum)
     - clock report script (fails beyond 0.25 ns at any corner); sign-off port timing in func and capture
   * - 15
     - Samples that stop at a block's end keep the core clock on for good
     - medium
     - A transform that only waits on a full tap FIFO is not busy, so the core root gate closes, and tapload's reads wake it
     - gating test (tests/gating: root gates closed after samples stop at a block end, mid-block and mid-period); idle ratio script planned
   * - 16
     - The two domains have no common block number, so the swap can happen in the wrong block
     - medium
     - The block count lives in the fir domain; the sample FIFO carries a block-start flag and its parity, the taps return the parity, and the swap check uses it
     - ``reset_core``, ``adapt`` with periods spread and bunched

The revision of the clock distribution after the first full pass (clk_fir
beside ``scan_clk`` on the south edge, domain regions, the clock budget by
stage) was read by one more reviewer, with the requirements and the
specification alone. Severity and cases are the reviewer's, recomputed from
the specification's tables; the fixes and coverage are the project's.

.. list-table:: Third reading, clock distribution revision
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 17
     - The clock budget's fir column summed to 3.85 ns (func) and 3.88 ns (shift) against 3.8 ns, while the text said the fir domain met the limit with 0.05 ns to spare; with 0.2 ns of routing growth it is about 4.05 ns
     - high
     - The table is now the chosen trees' (3.75 and 3.78 ns at the clock stage), and the text says plainly that 0.05 ns does not cover the routing growth. The reviewer's fix, the fir OCC at the middle of the west edge, was measured as arrangement B2: 3.72 ns in func but 4.56 ns in shift. Open in signoff/pending with the routed figure
     - clock report on the routed database of the sign-off run (runs, record 08)
   * - 18
     - The core domain misses 3.8 ns in every mode (4.16 ns in func, 5.08 ns in shift at the clock stage); OCC, root gate, trunk, unit gate and tree alone take 3.75 ns, so no pin arrangement meets func
     - high
     - None within this revision. Measured alternatives (runs, record 07) either fail shift by more or put 0.1 mW more on always-on nets (clk_core on the south edge). The reviewer's core OCC in the middle of the east half was run at the clock stage: 4.53 ns in func and 4.50 ns in shift, with 164 uW of always-on switching against 76 uW, because the pin's route to the OCC adds what the shorter trunk saves. Open in signoff/pending with its figure and cause
     - clock report, every mode and corner; runs, records 07 and 08
   * - 19
     - On the specification's own figures the always-on cells (92 uW) and wires (90 uW) make about 0.18 mW, 30 to 36% of the planning estimate of the workload (0.5 to 0.6 mW)
     - high
     - The workload is measured, not estimated: 1.35 mW at tt in the first full pass, so 0.18 mW is about 13%. The idle ratio is judged on the sign-off run's own workload and idle runs
     - idle ratio script on the sign-off run (runs, record 08)
   * - 20
     - clk_cfg during a core reset was described two ways (running at the clk_core rate, and held low), and a short cfg_clk period at the release would reach the SoC's AXI4-Lite master
     - medium
     - The specification follows the RTL (gate enable ``cfg_divider | ~core_rst_n``): clk_cfg runs at the clk_core rate while ``core_rst_n`` is low, and at the release one edge is blocked, so no period after the reset is shorter than two clk_core periods. The master is held in reset while ``rst_core_n`` is low
     - read from the RTL; the OCC simulation does not time cfg_clk across a reset release (open)
   * - 21
     - clk_cfg is declared with ``-divide_by 2``, a 50% clock, while the cfg gate passes every other clk_core high phase, a 25% clock (master edges 1, 2 and 5); its fall is declared 5.95 ns late
     - medium
     - No path uses the fall of clk_cfg: no falling-edge register or latch times on it in func, and the secondary-path RAM's port 0 pulse width (0.90 ns) is met by 5.95 ns. The declaration is to become ``-edges {1 2 5}`` at the next change of the constraints, which rebuilds from placement; not done in this run
     - open
   * - 22
     - The fence as worded kept every cell outside the core domain west of the boundary, the clk_core and north port buffers too, which would put about 1.9 mm of always-on wire on clk_core
     - medium
     - The fence holds the core domain's cells with the port buffers of the north pins and of ``clk_core`` (flow/place.tcl); the wording of the specification now says so
     - floorplan check (domain regions) and the always-on load of the placed database (152 fF on clk_core)
   * - 23
     - The budget had no clk_cfg or capture column, no skew and only "under 2.1 ns" at ff
     - medium
     - The specification gives clk_cfg's latest arrival, says that capture takes the func path, and gives skew at ss and ff from the clock stage
     - clock report, every mode and corner
   * - 24
     - A change of ``test_mode`` while ``scan_clk`` is high can join the last functional pulse and the first ``scan_clk`` pulse at an OCC's OR with a low phase of 0.22 ns
     - low
     - Tester rule added: ``scan_clk`` low from 20 ns before to 20 ns after every change of ``test_mode``
     - open: the OCC simulation does not yet drive a ``test_mode`` change with ``scan_clk`` high
   * - 25
     - The moved clk_fir pin is about 1.1 mm farther from the audio subsystem on the west, which the SoC must route
     - low
     - Stated in the integration notes with the pin's position
     - -
   * - 26
     - The 300 um corner keep-out cited a reason that the clock insertion section no longer gave
     - low
     - The reason is given again in the clock insertion section
     - floorplan check (die corners)
   * - 27
     - ``FIGURE block_cycles`` counts root-gated edges, so the swap wait with the core clock stopped is left out of the figure compared with the limit
     - low
     - The specification says so; the limit of 336,000 cycles holds with one sample period added to the figure
     - ``workload`` (``FIGURE block_cycles``)

Review of the release 1.1 clock and power plan
----------------------------------------------

Release 1.1 puts the valid samples of the sample and AXI4-Lite ports
behind gates of their own, rebuilds the trees with fewer and stronger
stages for 3.8 ns from the pin in every mode, and holds standard-cell idle
power to 15% of the workload with 13% as the aim. It was read against the
requirements and the specification, and followed through ``rtl/clkrst.sv``,
``rtl/occ.sv``, ``rtl/fir.sv``, ``rtl/regs.sv``, the clock gate, reset and
synchronizer wrappers, the flow's placement, clock, route and settings
scripts and the constraints' port loads, as they stood for the release.
Delays, slews and energies in the table are read from the kit's ss and tt
Liberty at the loads given, not from a run of the flow. The gating of the
valid samples was worked through for a valid that rises and falls in
consecutive cycles, a reset in mid-traffic with the test enable held open
by the reset, shift and capture, and hold and setup at the gates, and no
fault was found. Its gates stand early on the always-on net, so an enable
that comes from a port has about the balancing delay in hand for hold. The
fir and regs unit benches and the gating test pass on the release 1.1 RTL,
and both unit benches fail when either gate's enable leaves out the
register's own value.

.. list-table:: Release 1.1 clock and power plan
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 28
     - In shift the core path from the ``scan_clk`` pin has the ``scan_clk`` route (about 0.8 ns by the flow's estimate for two clkinv_16 stages 1.55 mm apart), the OCC (0.66 ns), the root gate (0.41 ns) and the trunk (1.62 ns), 3.49 ns before any unit gate. A unit gate alone takes at least 0.39 ns at ss (sdlclkp_4 on 15 fF), so the clock stage reaches at least 3.88 ns, and the routed core tree came out 0.43 ns over its clock-stage estimate (runs, record 09)
     - high
     - Partly taken. The root gate moved into the OCC ahead of a root OR, which takes one gate off the path (4.658 ns at the clock stage of run30 against 5.103 ns in release 1.0, and 5.012 ns routed before the route ECO against 5.432 ns in run23). The specification's bound table shows that no arrangement of the core OCC meets shift within the idle ratio, so the miss stays open
     - clock report in shift at ss (``scripts/clock_report.tcl``) on run30's routed database, the own checks of run33's sign-off run (runs, record 17: 4.990 ns in shift, 4.034 ns in func and capture) and of run40's, the mended RTL (runs, record 20: 5.133 ns in shift, 4.197 ns in func and capture)
   * - 29
     - In func and capture the core path leaves no room for routing. Without the clk_core port buffer the pin reaches the OCC in about 0.12 ns, so pin, OCC (0.62 ns), root gate (0.41 ns) and trunk (1.62 ns) come to 2.77 ns. The latest registers are the transform store's words, 40 flip-flops (71 fF of clock pins) behind each word gate, more than any sdlclkp drives within 150 ps at tt, so a leaf stays below the gate. A word gate (sdlclkp_1) on one clkbuf_16 takes 0.44 ns and the clkbuf_16 on the word's pins and wire (about 110 fF) 0.44 ns at ss, so the clock stage reaches about 3.65 ns and the routed tree about 4.1 ns with the 0.43 ns recorded for the core. clk_cfg is padded to the latest clk_core arrival at the clock stage, so it misses with clk_core
     - high
     - Partly taken. The root gate moved into the OCC, shared balancing chains end in one clkbuf_2 a gate, late balancing cells come out at the clock stage, and close unit gates drive clkbuf_16 leaves: 3.802 ns at the clock stage of run30, with the latest registers now an SRAM's read registers, and 4.033 ns routed before the route ECO (run30). The miss stays open
     - clock report in func and capture at ss (``scripts/clock_report.tcl``) on run30's routed database, the own checks of run33's sign-off run (runs, record 17: 4.990 ns in shift, 4.034 ns in func and capture) and of run40's, the mended RTL (runs, record 20: 5.133 ns in shift, 4.197 ns in func and capture)
   * - 30
     - A unit gate that drives its registers directly is a sdlclkp_1, the cell that ``rtl/clock_gate.sv`` instantiates. At tt it reaches the 150 ps clock-pin limit at 14 fF, about five scan flip-flops (1.8 to 2.4 fF each) with a short wire. sdlclkp_2 reaches it at 27 fF and sdlclkp_4 at 47 fF. The route ECO splits only clock repeaters (``slow_clock_leaves``), so a gate-driven group over the limit is never mended
     - medium
     - The placement stage resizes every gate to drive strength 4 before the tree, and the clock stage lets a gate drive registers only where their load, wire from the gate included, is estimated within 25 fF (about 0.10 ns at tt on sdlclkp_4). A gate-driven group that still comes out over the limit is not split by the ECO
     - sign-off's clocks check (clock-pin slew at tt) on run30's routed database, in run33 (runs, record 17: 33 pins over 150 ps, worst 160 ps) and in run40 (runs, record 20: 131 pins, worst 229.78 ps)
   * - 31
     - The new gates stand beside their OCC, where the placement stage moves every load of the always-on nets. ``u_valid_gate`` drives one register at the sample pins, about 2.2 mm away (the fir OCC at x 1,076 um on the south edge, the pins at the middle of the west edge), and ``u_capture_gate`` its 27 registers at the same distance. Counted by registers the valid sample is the smallest group, but driven directly it puts about 0.35 to 0.5 pF of wire on a sdlclkp_1 whose limit is 0.155 pF, where it already takes 1.9 ns with 2.3 ns of slew at ss
     - medium
     - Taken. The direct and buffered-leaf rules estimate the load from the gate's own position, so the gates beside the OCC, 2.2 mm from their registers, keep their repeater trees
     - sign-off's electrical check in run31, run33 and run40 (runs, records 16, 17 and 20), which found no slew or capacitance miss on these nets
   * - 32
     - clkbuf_16 and clkbuf_8 leaves drive less than clkinv_16. At tt they reach 150 ps at 133 fF and 81 fF against about 219 fF for clkinv_16, so a leaf of 21 registers over 300 um (about 110 fF) reads 128 ps on clkbuf_16 and 197 ps on clkbuf_8 against 84 ps on clkinv_16, before the routed wire. At ss, under a clkinv_16 branch of four leaves, parent and leaf take 0.58 ns with clkbuf_16 and 0.63 ns with clkbuf_8 against 0.52 ns with clkinv_16. The small input pays only under a gate: below a sdlclkp_1, a clkbuf_16 leaf saves 0.22 ns (1.05 against 1.27 ns)
     - medium
     - Taken. clkbuf_16 leaves stand only directly below a unit gate, each within 80 fF estimated (about 0.10 ns at tt), and clkinv_16 stays under the branches
     - sign-off's clocks check (clock-pin slew at tt) on run30's routed database, and the clock report for the insertion
   * - 33
     - On the specification's figures release 1.1 takes idle power from 0.227 mW (release run) to about 0.17 mW, taking out the chains' 38 uW, the clock port buffers' 14 uW and 9 uW of clock pins of the four valid samples (47 fJ a cycle each), and adding about 5 uW for the two closed gates (40 fJ each). The 13% aim then needs a workload of at least 1.31 mW at tt, and the 15% limit 1.13 mW. The power section still gives the 0.5 to 0.6 mW planning estimate and an idle allowance of 0.08 mW, so the plan cannot show either met, and the 1.35 mW of row 19 leaves under half a point to the aim
     - medium
     - Taken in the specification's power section and always-on budget. Measured on run30's routed database, the workload draws 1.1964 mW and idle 0.1695 mW (14.16%), within the limit and over the 13% aim
     - idle ratio script (``scripts/idle_ratio.py``) on sign-off's workload, idle and idle_block power runs on run30's routed database: 14.16% (runs, record 15)
   * - 34
     - Neither idle table names all that toggles in idle. The ``cfg_clk`` alignment cells on the always-on clk_cfg net (about 2 ns of clkdlybuf4s50_1 and clkbuf_2, 67 and 26 fJ a cycle at tt, 6 to 9 uW at 42 MHz) and the pin's 20 fF load (about 3 uW), the clkbuf_4 beside each OCC's OR (46 fJ a cycle, about 7 uW for both) and the clkbuf_2 below the cfg gate come to about 1.3 to 1.5 points of the ratio at 1.35 mW. The tables still count ``capture_valid`` and the three AXI4-Lite valid samples as clocked and leave out the two new gates
     - low
     - Taken in the always-on budget, which lists the two new gates and names the alignment cells, the port buffers and the ORs as uncounted
     - gating test (``tests/gating``) for the gates, whose idle windows fail on any gate that pulses other than the OCC functional gates and the cfg gate, the two new gates included. The cells and the pin load are covered only within the idle ratio's total, not one by one
   * - 35
     - ``cfg_clk`` is aligned within 0.25 ns of the AXI4-Lite port registers with the constraints' 20 fF at the pin, and the specification gives no load for it. Its buf_4 port buffer takes 0.27 ns at 20 fF, 0.37 ns at 50 fF and 0.52 ns at 100 fF at ss, so 100 fF at the SoC moves the edge by 0.24 ns, the whole offset that the AXI4-Lite budgets allow on each side. A port buffer sized to the constraints' load, as release 1.1 plans for port buffers, would move it further
     - medium
     - Taken in the integration notes, which give the load at which the alignment holds and how far the edge moves with load
     - not covered, since every check uses the constraints' 20 fF

Faults found in the design after release 1.1 are listed in the same form.

.. list-table:: Design faults after release 1.1
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 36
     - The transform took each band's weights as if the band sat at ``+2 pi k / 32`` with no turn between blocks, but the filterbank's band ``k`` passes ``-2 pi k / 32`` and turns by ``(-1)**k`` from one block to the next. The rebuilt spectrum was the conjugate, with the wrong four points in odd bands, so the block adapted without cancelling. Weights fitted to a lowpass through the filterbank came back +1.6 to +3.8 dB from it
     - high
     - Step 1 of the transform conjugates the weights and turns them by ``(-1)**(k i)`` (specification, Transform; transform unit, Steps)
     - self-check of ``model/xform.py`` (open-loop fit, -25.5 to -39.9 dB against a -20 dB limit), the xform unit bench (RTL against the model bit for bit), and every vector case after its first swap
   * - 37
     - A fir reset during a block's filterbank or NLMS work, or periods faster than the core while adapting, stalled the block pipeline for good. A set that arrived after its own check waited for one two blocks on, and tapload, the transform, NLMS and the filterbank then waited on each other while every period was dropped
     - high
     - A set that completes after its own check is abandoned, and a block complete at ``rst_fir_n`` updates the weights and sends no taps (specification, Blocks and the bank swap, Resets)
     - ``tests/blocks`` (a fir reset at 16 points of each parity's window, and 246 periods 234 clk_fir cycles apart), ``reset_fir_adapt``, and the extra bench ``overload_tb``
   * - 38
     - The copies of one domain's reset in the other fell asynchronously to the receiving clock, while the transform, the filterbank and the FIFO flags read them as data. A reset meeting an edge could lose an ``xform_done`` and stall NLMS
     - medium
     - Each copy is a catch flop that the other domain's reset clears and a two-stage synchronizer on the receiving clock that takes it as data (clocking unit, Resets), and the reset crossing entry of the sign-off configuration lists the catch flops
     - ``tests/unit/clkrst`` (each copy changes only on a receiving edge and sees pulses down to 1 ps) and sign-off's crossings check
   * - 39
     - ``make signoff`` exited 0 when ``signoff run`` failed, since the recipe discarded its status
     - medium
     - The recipe keeps the status, and the sub-make runs with ``-k`` so that the own checks still run
     - ``tests/make/run_signoff_status.sh`` in ``make test``

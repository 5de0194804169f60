The ``clkrst`` unit holds every clock and reset structure of the block: one
on-chip clock controller (OCC) for each fast domain, with the domain's root
gate inside it, the clk_cfg gate and its divider, the wake synchronizers and
the reset synchronizers. Each OCC forms the capture pulses of its domain
ahead of every branch point, and the always-on registers, the clk_cfg
divider and the root-gated units all see the same pulses. Every clock-path cell is a kit cell
instantiated through a one-cell wrapper (``clock_gate``, ``clock_gate_plain``,
``clock_or``) to keep synthesis from restructuring it.

Clocks
~~~~~~

.. table:: Clocks

   ========== ========================================= ========= ============== ==========================================
   Clock      Source                                    Period    Uncertainty    Drives
                                                                  setup / hold
   ========== ========================================= ========= ============== ==========================================
   clk_core   port ``clk_core`` through the core OCC    11.904 ns 0.35 / 0.05 ns ``clk_core_aon``, ``clk_core_root``
   clk_fir    port ``clk_fir`` through the fir OCC      13.563 ns 0.35 / 0.05 ns ``clk_fir_aon``, ``clk_fir_root``
   clk_cfg    clk_core_aon through the cfg gate,        23.809 ns 0.70 / 0.05 ns ``clk_cfg``, port ``cfg_clk``
              every other rising edge
   scan_clk   port ``scan_clk`` through both OCCs       40.0 ns   0.35 / 0.05 ns every register in shift
   ========== ========================================= ========= ============== ==========================================

clk_core and clk_cfg are synchronous, and the rising edges of clk_cfg
coincide with every other rising edge of clk_core. clk_fir and scan_clk are
asynchronous to every other clock.

Clock trees
~~~~~~~~~~~

From a clock pin to a register of a unit there are a port buffer, the OCC's
root gate and root OR, and the unit's gate. Each branch of an OCC is a
latch-based gate (``sky130_fd_sc_hd__dlclkp``) on the pin's buffered clock,
and an OR (``sky130_fd_sc_hd__or2_4``) joins it with the shift branch. The
root branch carries the idle gating of the trees, so no second gate stands
between the OCC and the unit gates.

.. table:: Tree structure

   =============== ====================================================== ==============================================
   Net             Path from the pin                                      Loads
   =============== ====================================================== ==============================================
   clk_core_aon    ``clk_core``, ``u_core_occ`` functional gate and OR    core reset and wake synchronizers, divider,
                                                                          cfg gate
   clk_core_root   ``clk_core``, ``u_core_occ`` root gate and root OR     unit gates and RAM port gates of fbank, nlms,
                                                                          xform and the core side of cdc
   clk_cfg         clk_core_aon, ``u_cfg_gate``                           cfg reset synchronizer, the clk_cfg gates of
                                                                          regs (the AXI4-Lite valid samples among
                                                                          them), cdc and nlms (secondary-path RAM
                                                                          port 0), port ``cfg_clk``
   clk_fir_aon     ``clk_fir``, ``u_fir_occ`` functional gate and OR      fir reset and wake synchronizers, the sample
                                                                          capture gate and valid gate
   clk_fir_root    ``clk_fir``, ``u_fir_occ`` root gate and root OR       unit gates and RAM port gates of fir, tapload
                                                                          and the fir side of cdc
   OCC control     ``clk_core`` or ``clk_fir``, ``u_occ_gate`` in the OCC five OCC registers, clocked in test mode only
   =============== ====================================================== ==============================================

In shift, scan_clk enters through the shift branch of both OCCs, which
feeds both ORs, and follows the same trees. The unit gates and the cfg gate
are then held open by ``scan_en``.

Modes
~~~~~

.. table:: Modes and case values

   ======== ========= ======= ============== ================================= ======================================
   Mode     test_mode scan_en test_occ_sel   OCC outputs                       Gates
   ======== ========= ======= ============== ================================= ======================================
   func     0         0       any            clk_core and clk_fir              root gates on run or wake, cfg gate
                                                                               on the divider
   shift    1         1       any            scan_clk on both                  unit and cfg gates open, root gates
                                                                               closed
   capture  1         0       0 core, 1 fir  two pulses on the selected one,   root gates pass the pulses, cfg gate
                                             none on the other                 on the divider
   ======== ========= ======= ============== ================================= ======================================

Case analysis on the enable of a latch-based OCC gate is not relied on to
stop a clock. Each mode defines only the clocks that reach the OCC outputs in
that mode: clk_core, clk_fir and clk_cfg in func and capture, and scan_clk
alone in shift. clk_cfg is a generated clock at the output pin of the cfg
gate (``u_clkrst.u_cfg_gate.u_icg/GCLK``), with edges 1, 3 and 5 of
clk_core.

On-chip clock controller
~~~~~~~~~~~~~~~~~~~~~~~~

Each OCC (``u_core_occ``, ``u_fir_occ``) has a functional branch, a root
branch, a shift branch, and two ORs. The always-on output joins the
functional and shift branches, and the root output joins the root and shift
branches. In func mode the functional branch is open, the root branch opens
on the domain's run or wake, and the shift branch is closed. In shift the
shift branch passes scan_clk to both outputs, enabled by ``scan_en`` and
``test_mode`` directly, and the other two branches are closed.

.. table:: OCC cells and registers

   ================================== ================ ==========================================================
   Instance                           Clock            Function
   ================================== ================ ==========================================================
   ``u_occ_gate`` (dlclkp)            functional       clock of the OCC registers, enabled by ``test_mode``
   ``u_scan_en_sync`` stage1, stage2  OCC register     ``scan_en`` in the functional clock
   ``scan_en_last``                   OCC register     previous synchronized ``scan_en``
   ``pulse_first``, ``pulse_second``  OCC register     capture window, one cycle each
   ``u_func_gate`` (dlclkp)           functional       enable ``~test_mode | ((pulse_first | pulse_second) & ~scan_en)``
   ``u_root_gate`` (dlclkp)           functional       enable ``func_open & (test_mode | root_en)``, where
                                                       ``func_open`` is the functional gate's enable
   ``u_shift_gate`` (dlclkp)          scan_clk         enable ``test_mode & scan_en``
   ``u_clock_or`` (or2)                                always-on output
   ``u_root_or`` (or2)                                 root output
   ================================== ================ ==========================================================

The OCC registers are reset while ``test_mode`` is low, so they hold still in
func mode. In a capture, the fall of ``scan_en`` is synchronized into the
functional clock, and the capture window opens for two cycles. The
functional and root gates are latches that are transparent while the clock
is low, so their enables change only while the clock is low and every pulse
passes whole, as
in the reference "Glitch-Free Clock Switching RTL Design: Principles, Code
and Verification", sections 2.1 and 3.2. The branches never overlap, because
the shift branch closes as soon as ``scan_en`` falls and the functional branch
opens only after the synchronizer has seen the fall. ``~scan_en`` in the
functional enable closes the window at once if the tester raises ``scan_en``
early. The OCC that ``test_occ_sel`` does not select never opens its window.

.. table:: Capture sequence, counted in rising edges of the functional clock after ``scan_en`` falls

   ====== ================================================================
   Edge   Event
   ====== ================================================================
   1      stage1 takes 0
   2      ``scan_en_sync`` falls
   3      ``pulse_first`` rises
   4      first capture pulse, ``pulse_second`` rises
   5      second capture pulse, the window closes
   6      blocked, and every later edge until the next capture
   ====== ================================================================

When stage1 samples the falling ``scan_en`` in its setup window, every step
may come one edge later. The second pulse therefore ends at most 6.5 periods
after ``scan_en`` falls (77.4 ns for clk_core, 88.2 ns for clk_fir). Every
high and low phase of a capture pulse is half a functional period.

The tester must keep these rules:

- ``scan_clk`` is low from at least 20 ns before to at least 20 ns after
  every change of ``scan_en``.
- ``scan_en`` stays low for at least 120 ns in each capture, and stays high
  for at least 60 ns before it falls.
- ``clk_core`` and ``clk_fir`` run throughout test mode.
- ``test_mode`` and ``test_occ_sel`` change only while ``scan_en`` is high,
  and a capture always follows a shift.
- ``scan_clk`` is low from at least 20 ns before to at least 20 ns after
  every change of ``test_mode``. Otherwise the OR of an OCC can join the
  last functional pulse and the first ``scan_clk`` pulse with a low phase of
  a fraction of a nanosecond.

``scan_clk`` may run or be held low during a capture. The shift branch is
closed, so it has no effect.

clk_cfg gate and divider
~~~~~~~~~~~~~~~~~~~~~~~~

clk_cfg is made by ``u_cfg_gate``, a ``sky130_fd_sc_hd__sdlclkp`` on
clk_core_aon. Its enable is the divider register ``cfg_divider``, which
toggles on every clk_core_aon edge and is held at 0 while ``scan_en`` is
high or ``core_rst_n`` is low. Its test enable is ``scan_en``. ``cfg_clk`` is the
same net as clk_cfg. While ``core_rst_n`` is low the gate is held open, so
clk_cfg and ``cfg_clk`` run at the clk_core rate and every cfg register takes
its reset on a clock edge. The AXI4-Lite master must therefore be held in
reset while ``rst_core_n`` is low.

.. table:: clk_cfg by mode

   ======================= ================================================================
   Condition               clk_cfg
   ======================= ================================================================
   func                    every other clk_core rising edge
   ``core_rst_n`` low      every clk_core rising edge, the gate held open by the reset
   shift                   scan_clk, through the test enable
   core capture            one pulse, on the second capture pulse of clk_core
   fir capture             no pulse
   ======================= ================================================================

When ``core_rst_n`` rises, the edge that releases it still passes the gate,
the next edge is blocked because the divider was held at 0, and every other
edge passes from then on. After the reset ``cfg_clk`` therefore has no
period shorter than two clk_core periods.

Because the divider is 0 when ``scan_en`` falls, the first capture pulse of
clk_core sets it, and the second passes through the gate. The cfg domain
therefore captures on the second pulse and launches nothing in the pattern.

Root gates
~~~~~~~~~~

.. table:: Root gates

   ============================= ========== ========================================= ===============
   Instance                      Clock      Enable                                    Output
   ============================= ========== ========================================= ===============
   ``u_core_occ.u_root_gate``    clk_core   ``func_open & (test_mode | core_run |     clk_core_root
                                            core_wake)``
   ``u_fir_occ.u_root_gate``     clk_fir    ``func_open & (test_mode | fir_run |      clk_fir_root
                                            fir_wake)``
   ============================= ========== ========================================= ===============

Both are ``sky130_fd_sc_hd__dlclkp`` cells on the buffered pin, ahead of the
root OR. In func mode ``func_open`` is 1, and a root gate passes exactly the
edges that follow a cycle in which the domain's run or wake was high. In
test mode it passes the capture pulses of the functional branch, so it
serves idle gating only. Release 1.0 had the root gates after the OCC
output as ``sdlclkp`` cells with ``test_mode`` as their test enable; the
move takes one gate (0.42 ns at ss) off every tree path.

Always-on logic
~~~~~~~~~~~~~~~

The registers of ``clkrst`` that are clocked by clk_core_aon or clk_fir_aon
are the divider, the wake synchronizers and the reset synchronizers of those
clocks. They stand beside their OCC and get no balancing cell, since any
cell on an always-on net toggles in idle. The OCC registers do not toggle in func mode. ``core_wake`` is
``wake_to_core`` after a two-stage synchronizer on clk_core_aon, and
``fir_wake`` is ``wake_to_fir`` after one on clk_fir_aon. Both synchronizers
reset to 1, so each root gate stays open while its domain is in reset and for
two cycles after, which gives every unit clock edges to raise ``busy``.

Resets
~~~~~~

Each reset synchronizer (``reset_sync``, built on ``sync_cell``) runs on
the clock of the registers that it resets. The copies of one domain's
reset in the other (``reset_cross``) have a catch flop and a synchronizer
in series on the receiving clock, three always-on flip-flops each.

.. table:: Reset synchronizers

   ========================= ===================== ============== =====================================
   Output                    Asserted by           Clock          Released
   ========================= ===================== ============== =====================================
   ``core_rst_n``            ``rst_core_n``        clk_core_aon   second edge after ``rst_core_n`` rises
   ``cfg_rst_n``             ``rst_core_n``        clk_cfg        second clk_cfg edge after ``rst_core_n``
                                                                  rises
   ``fir_rst_n``             ``rst_fir_n``         clk_fir_aon    second edge after ``rst_fir_n`` rises
   ``fir_rst_in_core_n``     ``fir_rst_n``         clk_core_aon   third edge after ``fir_rst_n`` rises
   ``core_rst_in_fir_n``     ``core_rst_n``        clk_fir_aon    third edge after ``core_rst_n`` rises
   ========================= ===================== ============== =====================================

The cross-domain copies take the other domain's synchronized reset, so a
domain sees the other one leave reset only after that domain has left it.
That reset clears only the catch flop of the copy (``seen``), which holds
even a short pulse until the receiving clock has sampled it. The
synchronizer (``u_sync``, two stages) is cleared by the receiving domain's
own reset and takes the catch flop's output as data; its two stages resolve
both the catch flop's asynchronous clear and a release of it that comes
close to an edge. The other domain's reset therefore
makes the copy fall and rise only on a receiving clock edge, on the second
or third edge after its assertion, and the FIFO clears and the logic that
reads the copy as data never see an asynchronous edge from it. The
receiving domain's own reset clears the copy at once, together with
everything else in that domain, and the copy then rises no earlier than
the second edge after that reset is released.
The divider and the core wake synchronizer are reset by ``core_rst_n``, and
the fir wake synchronizer by ``fir_rst_n``. In test mode every synchronizer
is bypassed by a multiplexer, so ``rst_core_n`` drives ``core_rst_n``,
``cfg_rst_n`` and ``core_rst_in_fir_n`` directly, and ``rst_fir_n`` drives
``fir_rst_n`` and ``fir_rst_in_core_n``.

Scan exclusions
~~~~~~~~~~~~~~~

The OCC registers, the divider and the reset synchronizer stages are left out
of the scan chains. After flattening, their names are these, each under
``u_clkrst``:

.. table:: Registers left out of scan

   ============================================== ==================================
   Register                                       Function
   ============================================== ==================================
   ``u_core_occ.u_scan_en_sync.stage1``, stage2   core OCC ``scan_en`` synchronizer
   ``u_core_occ.scan_en_last``                    core OCC
   ``u_core_occ.pulse_first``, ``pulse_second``   core OCC capture window
   ``u_fir_occ.*`` (the same five)                fir OCC
   ``cfg_divider``                                clk_cfg divider
   ``u_core_reset.u_sync.stage1``, stage2         ``core_rst_n``
   ``u_cfg_reset.u_sync.stage1``, stage2          ``cfg_rst_n``
   ``u_fir_reset.u_sync.stage1``, stage2          ``fir_rst_n``
   ``u_fir_reset_in_core.seen``                   ``fir_rst_in_core_n``, catch flop
   ``u_fir_reset_in_core.u_sync.stage1``, stage2  ``fir_rst_in_core_n``
   ``u_core_reset_in_fir.seen``                   ``core_rst_in_fir_n``, catch flop
   ``u_core_reset_in_fir.u_sync.stage1``, stage2  ``core_rst_in_fir_n``
   ============================================== ==================================

The wake synchronizers (``u_core_wake_sync``, ``u_fir_wake_sync``) are
ordinary always-on registers. A chain must not end on their first stage.

Verification
~~~~~~~~~~~~

``tests/occ/run_occ.py`` simulates ``clkrst`` in Icarus with the kit cell
models, at the real clock periods, on the RTL and on a netlist mapped to kit
cells. Behind each root gate and behind the cfg gate, the bench places a unit
gate and a leaf register, as the units do. For both domains, with scan_clk
held and running, and with ``scan_en`` falling at eight phases of the
captured clock, it checks the following:

- Exactly two pulses reach the selected OCC's always-on and root outputs
  and its leaf registers, and none reach the other domain.
- clk_cfg has one pulse in a core capture and none in a fir capture.
- No high or low phase on any clock output is shorter than 45% of its
  functional period (5.357 ns for clk_core and clk_cfg, 6.103 ns for
  clk_fir).
- After ``scan_en`` rises, every output has as many pulses as scan_clk.

It also checks func mode, the root gates closing and reopening on run and
wake requests, each reset alone with its release order, the bypass in test
mode, and that no output is unknown after reset. Three faulty OCCs (three
pulses, both domains pulsing, and plain AND gates whose enables change
while the clock is high) must each be caught.

``tests/xprop/run_xprop.py`` runs the whole block in Icarus with four-state
values. After both resets no control output (``anc_out_valid``,
``anc_out_ch``, the AXI ready and valid outputs, ``irq``, and ``cfg_clk``
once it runs) may be unknown, through the RAM clears, AXI4-Lite accesses and
four sample periods.

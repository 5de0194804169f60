ANC block integration notes
===========================

The ANC block (top module ``anc``) is the active road-noise canceller of
the SoC, one per chip, placed beside the audio subsystem that owns the
converters. Four accelerometer references and four cabin microphones arrive
at 4 kHz on one sample port, and a zero-latency FIR filter on clk_fir drives
two door speakers while a delayless subband NLMS on clk_core adapts its taps
in the background. Software controls the block through AXI4-Lite registers
on clk_cfg, which leaves the block as ``cfg_clk``. The block is a flat hard
macro of 2,865.8 x 2,211.4 um in sky130hd with nine kit SRAMs, and it is
timed in three modes: functional (func), scan shift (shift) and at-speed
capture (capture). Each of clk_core and clk_fir reaches its registers
through an on-chip clock controller (OCC). What each port and register does
is given in the ANC block interface, and the design in the ANC block
specification.

Pins
----

Pins stand on the west, north and south edges, and none on the east edge.
West pins are on met3 and north and south pins on met2, at least 1.38 um
apart.

.. table:: Pins by side, with the SoC's share of each path

   ===== ===== ===================================================== ======== ====== ====== ========================================
   Side  Layer Ports                                                 Clock    Input  Output Counted from
   ===== ===== ===================================================== ======== ====== ====== ========================================
   west  met3  ``smp_in_data[23:0]``, ``smp_in_ch[2:0]``,            clk_fir  5.4 ns        mean clock arrival at the port registers
               ``smp_in_valid``
   west  met3  ``rst_fir_n``                                         none                   asynchronous
   west  met3  ``anc_out_data[23:0]``, ``anc_out_ch``,               clk_fir         5.4 ns mean clock arrival at the port registers
               ``anc_out_valid``
   north met2  ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``,     clk_cfg  11 ns  11 ns  ``cfg_clk`` at its pin
               ``axi_r*``
   north met2  ``irq``                                               clk_cfg         11 ns  ``cfg_clk`` at its pin
   north met2  ``cfg_clk``                                                                  clock output
   north met2  ``clk_core``                                                                 clock input
   north met2  ``rst_core_n``                                        none                   asynchronous
   south met2  ``clk_fir``, ``scan_clk``                                                    clock inputs
   south met2  ``scan_en``, ``test_mode``, ``test_occ_sel``          none                   test control
   south met2  ``scan_in[7:0]``, ``scan_out[7:0]``                   scan_clk 16 ns  16 ns  ``scan_clk`` at its pin, in shift
   ===== ===== ===================================================== ======== ====== ====== ========================================

On the south edge ``scan_clk`` stands at the boundary between the fir
domain (west) and the core domain (east), about 1,120 um from the west
edge. ``clk_fir`` stands 13.8 um west of it, at about 1,106 um, and the
other scan and test pins follow east of ``scan_clk``. ``clk_core`` stands
in the AXI gap on the north edge with the AXI4-Lite pins, ``irq``,
``cfg_clk`` and ``rst_core_n``. ``rst_fir_n`` is at the middle of the west
edge, with the sample inputs south of it and the anti-noise outputs north
of it.

An input delay covers the SoC's launching flop and its route to the pin,
and an output delay covers the route from the pin and the setup of the
SoC's capturing flop. The minimum external delay is 0 ns on every port. The
block is timed with each input driven by a sky130_fd_sc_hd__buf_4 and each
output loaded with 20 fF, and a weaker driver or a larger load takes from
these budgets.

The sample and AXI4-Lite budgets apply in func and capture. The sample
budgets count from the mean clk_fir arrival at the sample port registers,
so the block's insertion delay does not take from them. The func and
capture constraints of the hand-off views give that arrival for each
corner. The scan budgets apply in shift and count from ``scan_clk`` at the
pin, so the insertion delay is part of each scan path. Because the minimum
input delay of ``scan_in`` is 0 ns, each ``scan_in`` path must take at
least the insertion delay of its first chain register to meet hold.

The audio subsystem offers the eight words of each 4 kHz period in the
order and with the spacing that the sample framing section of the
specification requires, because the sample port has no ready signal.

Clocks
------

.. table:: Clocks at the block pins

   ============ ========= ========== ============================= ===================================================
   Pin          Direction Frequency  Source                        Relation
   ============ ========= ========== ============================= ===================================================
   ``clk_core`` in        84 MHz     SoC PLL                       filterbank, NLMS and transform, source of clk_cfg
   ``clk_fir``  in        73.728 MHz audio PLL (1,536 x 48 kHz)    asynchronous to clk_core, sample ports and FIR
   ``scan_clk`` in        25 MHz     test pad                      asynchronous, every chain in shift
   ``cfg_clk``  out       42 MHz     clk_core divided by two       synchronous to clk_core, AXI4-Lite
   ============ ========= ========== ============================= ===================================================

``clk_core`` and ``clk_fir`` enter through a clkbuf_8 port buffer. From
there each passes its OCC and a root gate on the way to its registers, and
``scan_clk`` runs from the south edge to both OCCs. The insertion delay
from the block pin must be 3.8 ns or less, and the skew within a domain
0.6 ns or less, in every mode. The SoC balances its own clk_fir tree so
that the audio subsystem's flops see clk_fir at the mean arrival at the
sample port registers, which keeps the two aligned.

The table gives the insertion delay of each domain as the clock report
measures it on the final database. It is the latest arrival of the active
clock edge at a register, counted from the pin that clocks the domain in
that mode, with the 5% late derate and the extracted parasitics of the
corner. In shift the cfg registers are counted with the core domain. The
figures are from the release run (runs, record 08). At ss every domain is
over the 3.8 ns target, which is open.

.. table:: Clock insertion delay from the pin, latest register (ns)

   ====== ======= ============ ================================ ================================
   Domain Mode    Pin          ss_100C_1v60                     ff_n40C_1v95
   ====== ======= ============ ================================ ================================
   core   func    ``clk_core`` 4.913                            1.802
   core   shift   ``scan_clk`` 6.208                            2.334
   core   capture ``clk_core`` 4.913                            1.802
   cfg    func    ``clk_core`` 4.037                            1.423
   cfg    capture ``clk_core`` 4.037                            1.423
   fir    func    ``clk_fir``  3.976                            1.501
   fir    shift   ``scan_clk`` 3.977                            1.507
   fir    capture ``clk_fir``  3.976                            1.501
   ====== ======= ============ ================================ ================================

clk_core and clk_fir must run whenever a reset is released, because every
release passes through a synchronizer. The block gates its own trees and needs no clock to be stopped when
it is idle. ``scan_clk`` is used only in test, and the SoC holds it low
otherwise.

cfg_clk and the AXI4-Lite master
--------------------------------

clk_cfg is made in the block by a clock gate on the core OCC output, which
a divider register opens on every other clk_core cycle. Its rising edges
fall on every other rising edge of clk_core, and the divider decides which
of the two phases after each core reset. The gate's output leaves the block
as ``cfg_clk``, and its edge at the pin is held to within 0.25 ns of the
mean clock arrival at the AXI4-Lite port registers at every corner. The
block's constraints take that 0.25 ns from both sides of each AXI4-Lite
budget, so the master may launch 0.25 ns early or late against the mean
arrival without a setup or hold miss inside the block.

.. table:: ``cfg_clk`` at its pin against the mean clk_cfg arrival at the AXI4-Lite port registers

   ============ ============================== =======
   Corner       Offset                         Limit
   ============ ============================== =======
   ss_100C_1v60 -0.195 ns                      0.25 ns
   ff_n40C_1v95 -0.028 ns                      0.25 ns
   ============ ============================== =======

The SoC's AXI4-Lite master must run on ``cfg_clk`` itself and not on a
clock divided from clk_core outside the block, because only ``cfg_clk``
carries the block's phase. The 11 ns budgets of the AXI4-Lite ports and
``irq`` then apply to the master as it sees ``cfg_clk`` at the pin, and the
master's own clock tree below that pin counts against them. ``irq`` is a
level from a clk_cfg register, so an interrupt controller on another clock
synchronizes it.

``cfg_clk`` runs at the clk_core rate while ``rst_core_n`` is low, so that
every cfg register takes its reset on a clock edge, and the AXI4-Lite
master must be held in reset for that time. In shift ``cfg_clk`` carries
``scan_clk``. In a core capture it gives one pulse, with the second capture
pulse of clk_core, and in a fir capture it gives none.

Resets
------

.. table:: Reset pins

   ============== ==================== ================= ================================================
   Pin            Resets               Assertion         Release
   ============== ==================== ================= ================================================
   ``rst_core_n`` core and cfg domains asynchronous, low two-stage synchronizers on clk_core and clk_cfg
   ``rst_fir_n``  fir domain           asynchronous, low a two-stage synchronizer on clk_fir
   ============== ==================== ================= ================================================

The two resets are independent and can be asserted and released in any
order. Each domain learns of the other's reset through a synchronized copy
of it, so a domain sees the other leave reset only after that domain has
left it. After its release each domain clears its RAMs before it takes
traffic. The sample port ignores words until the fir RAMs are cleared, and
the AXI4-Lite ready outputs stay low until the cfg domain has left reset
and cleared the secondary-path RAM. STATUS bits 0 and 1 show the two
clears. What a reset of one domain alone does to the other, and what the
ports show during and after it, is given in the Resets section of the ANC
block interface.

A start from reset goes in this order:

1. Both resets are released with clk_core and clk_fir running, and the
   AXI4-Lite master leaves reset after ``rst_core_n``.
2. STATUS is read until bits 0 and 1 are set.
3. The secondary-path model is written through the SPATH window while
   CTRL.ADAPT is clear.
4. CTRL clears MUTE, and sets ADAPT no earlier than one block period
   (16 sample periods) after the last SPATH write.

In test mode the reset synchronizers are bypassed, so the reset pins reach
every register directly. The capture constraints hold both reset pins high,
so an at-speed pattern must not pulse a reset.

Test mode
---------

The mode is set by three pins. In functional operation the SoC holds
``test_mode`` and ``scan_en`` at 0.

.. table:: Modes

   ======= ============= =========== ================ ===========================================
   Mode    ``test_mode`` ``scan_en`` ``test_occ_sel`` Clock at the OCC outputs
   ======= ============= =========== ================ ===========================================
   func    0             0           any              clk_core and clk_fir
   shift   1             1           any              ``scan_clk`` on both
   capture 1             0           0 core, 1 fir    two pulses on the selected domain, none on
                                                      the other
   ======= ============= =========== ================ ===========================================

The eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, their
lengths within 10% of each other. The OCC registers, the clk_cfg divider
and the reset synchronizer stages are not in the chains.

The tester must keep these rules:

- ``scan_clk`` is low from at least 20 ns before to at least 20 ns after
  every change of ``scan_en``.
- ``scan_en`` stays low for at least 120 ns in each capture, and stays high
  for at least 60 ns before it falls.
- clk_core and clk_fir run throughout test mode.
- ``test_mode`` and ``test_occ_sel`` change only while ``scan_en`` is high,
  and a capture always follows a shift.

In a capture the selected OCC synchronizes the fall of ``scan_en`` into
its functional clock and then passes exactly two pulses. The other OCC
passes none. ``scan_clk`` may run or be held low during a capture, because
the shift branch of each OCC is closed.

.. table:: Capture sequence, in rising edges of the functional clock after ``scan_en`` falls

   ====== ================================================================
   Edge   Event
   ====== ================================================================
   1      the first ``scan_en`` synchronizer stage takes 0
   2      the synchronized ``scan_en`` falls
   3      ``pulse_first`` rises
   4      first capture pulse, ``pulse_second`` rises
   5      second capture pulse, the window closes
   6      blocked, as is every later edge until the next capture
   ====== ================================================================

When the first synchronizer stage samples the falling ``scan_en`` in its
setup window, every step may come one edge later. The second pulse
therefore ends at most 6.5 periods after ``scan_en`` falls (77.4 ns for
clk_core, 88.2 ns for clk_fir). Every high and low phase of a capture pulse
is half a functional period. If ``scan_en`` rises early, the window closes
at once.

Power
-----

The block has one supply pair, VDD and VSS, to which the SRAMs' vccd1 and
vssd1 are connected. The grid is the kit's met1 rails under the rows,
vertical met4 straps and horizontal met5 straps, each strap 1.6 um wide and
each net repeating every 27.14 um on met4 and every 27.2 um on met5. The
SRAMs' met4 supply rings join the met5 straps that cross them. The met5
straps cross the whole block and are its supply pins, and the SoC grid
lands on them and passes between them on met5. The block routes its
signals on met1 to met4 only.

The static IR drop limit is 3% per rail, counting 2 mW for each SRAM, which
is an estimate. The drops of the two levels add, so the SoC grid's drop up
to the met5 straps may be at most 3% minus the block's own drop.

.. table:: Static IR drop at the workload's power, fed at the met5 pins

   ==== ====== ============================ ==================================
   Rail Limit  Block                        Left for the SoC grid
   ==== ====== ============================ ==================================
   VDD  3%     0.010% (0.17 mV)             2.99%
   VSS  3%     0.010% (0.18 mV)             2.99%
   ==== ====== ============================ ==================================

SRAM models
-----------

The nine SRAMs are six sky130_sram_1kbyte_1rw1r_32x256_8 and three
sky130_sram_2kbyte_1rw1r_32x512_8 macros from the kit. Their Liberty views
exist only for the typical corner (1.8 V, 25 C), and every corner reads
them. The block's timing at ss and ff uses them with a derate of 10% in
place of 5%. These figures rest on them and are estimates:

- the timing of every path that starts or ends at an SRAM, among them the
  tap RAM read and the weight read-modify-write at 84 MHz, at every corner
  and in every timing model wherever such a path reaches a port
- the 2 mW per SRAM in the IR drop, and so the IR drop figures above
- the SRAMs' share of the block's power

Hand-off views
--------------

``make views`` writes the views to the views folder of the build
(build/flow/views unless FLOW_BUILD names another build folder). It then
reads every view back, writes the read-back reports to its readback folder
and stops on any failure. The corners are slow (ss_100C_1v60, interconnect
max), typical (tt_025C_1v80, nom) and fast (ff_n40C_1v95, min).

.. table:: Views, with ``<corner>`` one of slow, typical and fast

   ======================== ========================================= ================================================
   File                     Content                                   Read back
   ======================== ========================================= ================================================
   anc.gds                  layout, with the SRAM layouts merged      KLayout: one top cell, each SRAM at its LEF size
                                                                      and as often as the netlist has it, no empty
                                                                      cell, the abstract's outline
   anc.lef                  abstract                                  OpenROAD: class, pins at the edges, supply pins
                                                                      on met5 only, obstructions
   anc.v                    netlist without fill, decap and tap cells OpenSTA, with the SPEF and SDC of each corner
   anc_pg.v                 netlist with supply pins, every cell      OpenROAD: links, no open supply pin
   anc_<corner>.lib         timing model, func mode                   OpenROAD: the abstract's pins and directions,
                                                                      insertion falling from slow to fast
   anc_<corner>.spef        extracted parasitics                      OpenSTA: every driver with a load annotated
   sdc/anc_func.sdc         stand-alone func constraints              OpenSTA: timed at each corner
   sdc/anc_shift.sdc        stand-alone shift constraints             OpenSTA: read as a mode of its own
   sdc/anc_capture.sdc      stand-alone capture constraints           OpenSTA: read as a mode of its own
   ======================== ========================================= ================================================

The abstract gives the pins by side and layer as tabled above, and the met5
supply straps as the pins VDD and VSS. Its obstructions cover the whole
block on li1 and met1 to met4, and there are none on met5.

Each SPEF is extracted with the kit's own rules for its interconnect corner
(max, nom or min), with the kit's via resistance for that corner.

Each timing model was written in an OpenROAD session with only its own
corner loaded, so the fast model carries the fast corner's delays alone and
does not hide hold misses at the SoC level. The models were written from the
func constraints without the ports' driving cells, and they cover func
mode alone, so shift and capture are timed at the SoC level on the netlist
with its SPEF and the shift or capture constraints. A model cannot express
a clock divided inside the block, so the clk_cfg and ``cfg_clk`` generated
clocks are deleted before it is written, and the AXI4-Lite arcs and
``cfg_clk`` are related to clk_core. The SoC's constraints must therefore
define ``cfg_clk`` at the block's pin as a generated clock of clk_core
divided by 2, and give the AXI4-Lite paths a setup multicycle of 2, with a
hold multicycle of 1 to keep the hold check on its original edge.

The constraints stand alone, with the common and at-speed constraints
flattened in. In func and capture the mean clock arrival at the port
registers is written as a number for each corner, and the port delays use
it with ``-source_latency_included``. The reader sets the Tcl variable
``corner`` to slow, typical or fast before it reads the func or capture
file::

   set corner slow
   read_sdc anc_func.sdc

The shift file has no arrival figures and needs no corner. Every file ends
by propagating all clocks, for the routed trees, and its header names the
run's build folder, the database (with its date and SHA-256) and the
commit. Sign-off counts each port budget from the derated
early or late arrival of the register nearest the mean, and the
stand-alone files from the one mean figure, so their port slacks can differ
from sign-off's by a little. The difference was not measured on the
release database.

What the SoC provides
---------------------

- clk_core at 84 MHz from the SoC PLL and clk_fir at 73.728 MHz from the
  audio PLL, with the clk_fir tree balanced to the mean arrival at the
  sample port registers.
- ``rst_core_n`` and ``rst_fir_n``, asynchronous and active low.
- An AXI4-Lite master clocked by ``cfg_clk``, held in reset while
  ``rst_core_n`` is low, within the 11 ns budgets, and a receiver for
  ``irq``.
- The sample source and the anti-noise sink in the audio subsystem on
  clk_fir, within the 5.4 ns budgets and the framing rules.
- The supply grid on met5 over the block, within the share of the IR drop
  limit that the block leaves.
- ``test_mode`` and ``scan_en`` at 0 and ``scan_clk`` low in functional
  operation, and the scan and test pins connected to the tester.

Open
----

The block is not signed off. The release run (runs, record 08) ended
SIGNOFF FAIL, and these misses stand open in signoff/pending:

- Setup in shift at ss misses by 12 ps (``rst_fir_n`` to one fbank
  register), and hold in shift by 12 ps at tt and 76 ps at ff on the
  fir-to-core gray-code synchronizers. Func and capture are met at every
  corner. A tester running shift at ss or ff conditions should not rely on
  these 15 endpoints until they are repaired.
- Clock insertion at ss is over 3.8 ns in every mode (table above), and
  the core skew is 1.17 ns at ss against 0.6 ns. The SoC balances against
  the figures above, not against the target.
- 269 register clock pins have a slew over 150 ps at tt (worst 315 ps).
- 14 pins have a slew over 1.5 ns at ss (worst 1.75 ns), two repair buffers
  drive more than their capacitance limit, and one history RAM read-data
  pin carries 27.82 fF against 27.56 fF at tt.
- The idle ratio is 18.3% against 15% (0.227 mW in idle against 1.240 mW
  in the workload, standard cells at tt).

A later build, run23 (runs, record 14, commit 931cda2), is not released.
It meets setup and hold in every mode and corner, with slew, capacitance,
routing, DRC and LVS clean, and sign-off leaves only the register
clock-pin slew open (78 pins over 150 ps at tt, worst 193 ps). Its clock
insertion at ss is 4.409 ns for clk_core in func and 5.432 ns in shift,
with core skew 0.598 ns, and its idle ratio is 18.66%. Views of that build
would replace the figures above once it is released.

Release 1.1's RTL has the four design faults of the design review's
rows 36 to 39: the transform does not rebuild the adapted filter, so the
block does not cancel, and a fir reset inside a block's work or an overload
can stall its adaptation for good. Release 1.1's views come from run33
(commit 58d40e5, runs, record 17), which ended SIGNOFF FAIL anc (not
signed off): 26 passed; failed: electrical; open: clocks.

The views of the mended RTL come from run48 (commit 395b392, runs,
record 23, built from an empty folder), which ended SIGNOFF FAIL anc (not
signed off): 26 passed; failed: electrical; open: clocks. They are not
signed off: setup and hold are met in every mode and corner (worst setup
+0.227 ns at ss, worst hold +0.036 ns at ff), and SRAM outputs are within
their capacitance limits, but one balancing clkbuf_2 in the clock tree
carries 182.1 fF against its 181.3 fF limit at ss, 32 register clock pins
are over 150 ps at tt (worst 190.53 ps), clk_core's and clk_fir's
insertion and skew at ss are over their targets (table below), and the
idle ratio is 15.34% against 15%. For integration the clock pins are
arranged as in release 1.1: each of ``clk_core`` and ``clk_fir`` drives a
clkbuf_2 port buffer, and the root gates stand in the OCCs at the pins.
The SoC's clk_cfg balancing takes the rows below; the core and fir rows
are over the 3.8 ns target at ss.

.. table:: Clock insertion of the mended RTL, run48's final database, extracted (ns)

   ====== ================ ============ ======================== ========================
   Domain Mode             Pin          ss_100C_1v60             ff_n40C_1v95
   ====== ================ ============ ======================== ========================
   core   func and capture ``clk_core`` 3.646 to 4.477           1.357 to 1.628
   core   shift            ``scan_clk`` 4.452 to 5.336           1.588 to 1.985
   cfg    func and capture ``clk_core`` 3.537 to 3.772           1.215 to 1.355
   fir    func and capture ``clk_fir``  3.221 to 4.569           1.146 to 1.698
   fir    shift            ``scan_clk`` 3.120 to 4.451           1.108 to 1.656
   ====== ================ ============ ======================== ========================

Release 1.1's (run33) were core 3.547 to 4.034 ns in func and 4.490 to
4.990 ns in shift, cfg 3.563 to 3.900 ns and fir 3.144 to 3.718 ns at ss.

The mean clock arrival at the port registers of run48, which the port
budgets count from (``flow/arrival.tcl`` on the views' parasitics):
clk_fir 3.496, 1.940 and 1.305 ns at ss, tt and ff in func (3.491, 1.937
and 1.303 ns in capture); clk_cfg 3.525, 1.889 and 1.245 ns. ``scan_clk`` in
shift 4.442, 2.486 and 1.680 ns (sign-off's figures).

``cfg_clk`` is aligned with the AXI4-Lite port registers (within 0.030 ns
at ss and 0.011 ns at ff on run48's final database) at the constraints' 20 fF load
on the pin. Its buf_4 port buffer takes 0.25 ns at 20 fF, 0.34 ns at
50 fF and 0.49 ns at 100 fF at ss (0.09, 0.13 and 0.20 ns at ff), so a
load of 100 fF moves its edge by about 0.24 ns at ss, nearly the 0.25 ns
that each AXI4-Lite budget allows. The SoC should keep the ``cfg_clk`` net
at its pin near 20 fF, or count the extra delay against the master's side
of the budgets.

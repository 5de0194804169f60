ANC block integration notes
===========================

The ANC block (top module ``anc``) is the active road-noise canceller of
the SoC, one per chip, placed beside the audio subsystem that owns the
converters. It is a hard block in sky130hd with nine kit SRAMs and, at its
first synthesis, 90,823 standard cells. Its core of about 2.9 x 2.2 mm
is derived in the floorplan section of the ANC block specification and is
fixed at RTL freeze from the first placed run. Pins are on the west edge
(sample ports and clk_fir), the north edge (AXI4-Lite, cfg_clk and
clk_core) and the south edge (scan and test), and none on the east edge.
What each port and register does is given in the ANC block interface.

The block is handed over as GDS, LEF, Liberty, netlist, SPEF and the SDC of
each mode (func, shift and capture). ``make views`` writes them to
build/flow/views: anc.gds, anc.lef (abstract), anc.v, anc_slow.lib and
anc_fast.lib (timing models, each written in a session with only its own
corner loaded, from the func constraints without the ports' driving
cells), anc_slow.spef and anc_fast.spef, and sdc/. The first complete set
came from the run of runs/06 (commit 4369362), which is not signed off: its
measured clock insertion is 4.19 ns (clk_core) and 4.05 ns (clk_fir) at ss
in func, above the 3.8 ns stated below, and the SoC must balance against
the views' latencies until the block meets it.

Clocks
------

.. table:: Clocks at the block pins

   ============ ========= ========== ==================================== ====================================================
   Pin          Direction Frequency  Source                               Relation
   ============ ========= ========== ==================================== ====================================================
   ``clk_core`` in        84 MHz     SoC PLL                              filterbank, NLMS, transform; source of clk_cfg
   ``clk_fir``  in        73.728 MHz audio PLL (1,536 x 48 kHz)           asynchronous to clk_core; sample ports, FIR, tap RAM
   ``scan_clk`` in        25 MHz     test pad                             asynchronous; every chain in shift
   ``cfg_clk``  out       42 MHz     clk_core divided by two in the block synchronous to clk_core; AXI4-Lite
   ============ ========= ========== ==================================== ====================================================

Each clock reaches its registers through an on-chip clock controller (OCC)
and a root gate. The insertion delay from the block pin is at most 3.8 ns
and the skew within a domain at most 0.6 ns, in every mode. The SoC
balances its own clk_fir tree against this insertion delay, which keeps the
block's sample port registers aligned with the audio subsystem's flops.
clk_core and clk_fir must run whenever a reset is released, because every
release passes through a synchronizer, and they must run throughout test
mode.

The block gates its own clocks and needs no clock to be stopped when it is
idle. scan_clk is used only in test. The SoC holds it low otherwise,
because its net runs from the south edge to both OCCs.

cfg_clk and the AXI4-Lite master
--------------------------------

clk_cfg is made in the block by a clock gate on the core OCC output, which
a divider register opens on every other clk_core cycle. Its rising edges
fall on every other rising edge of clk_core, and the divider decides which
of the two phases after each core reset. The gate's output leaves the block
on the north edge as ``cfg_clk``, and its arrival at the pin is balanced
with the mean clock arrival at the AXI4-Lite port registers to within
0.25 ns at every corner. The block's own constraints take that 0.25 ns from
both sides of each AXI4-Lite budget, so the master may launch 0.25 ns early
or late against the mean arrival without a hold or setup miss inside the
block.

The SoC's AXI4-Lite master must run on ``cfg_clk`` itself and not on a
clock divided from clk_core outside the block, because only ``cfg_clk``
carries the block's phase. The 11 ns input and output budgets of the AXI4-Lite
ports and ``irq`` then apply to the master as it sees ``cfg_clk`` at the
pin, and the master's own clock tree below that pin counts against them.
``irq`` is a level from a clk_cfg register, so an interrupt controller on
another clock synchronizes it.

In shift ``cfg_clk`` carries scan_clk, and in a core capture it gives one
pulse. Its behaviour in each mode and during a core reset is given in the
clk_cfg table of the specification's clocking section.

Ports and timing budgets
------------------------

The budgets below are the SoC's share of each path. An input delay covers
the SoC's launching flop and its route to the pin, and an output delay
covers the route from the pin and the setup of the SoC's capturing flop.
The minimum external delay is 0 ns for every port. The block is timed with
each input driven by a sky130_fd_sc_hd__buf_4 and each output loaded with
20 fF, and a weaker driver or a larger load takes from these budgets.

.. table:: Port groups

   =================================================== =========== ======== ====== ====== ========================================
   Ports                                               Side        Clock    Input  Output Counted from
   =================================================== =========== ======== ====== ====== ========================================
   ``smp_in_data``, ``smp_in_ch``, ``smp_in_valid``    west        clk_fir  5.4 ns        mean clock arrival at the port registers
   ``anc_out_data``, ``anc_out_ch``, ``anc_out_valid`` west        clk_fir         5.4 ns mean clock arrival at the port registers
   ``axi_*``                                           north       clk_cfg  11 ns  11 ns  ``cfg_clk`` at its pin
   ``irq``                                             north       clk_cfg         11 ns  ``cfg_clk`` at its pin
   ``scan_in``, ``scan_out``                           south       scan_clk 16 ns  16 ns  ``scan_clk`` at the pin, in shift
   ``rst_core_n``, ``rst_fir_n``                       north, west none                   asynchronous
   ``scan_en``                                         south       none                   test control, see below
   ``test_mode``, ``test_occ_sel``                     south       none                   static during a pattern
   =================================================== =========== ======== ====== ====== ========================================

The sample and anti-noise budgets hold in func and capture. The audio
subsystem offers the eight words of each 4 kHz period in the order and with
the spacing that the sample framing section of the specification requires,
because the sample port has no ready signal.

Resets
------

.. table:: Reset pins

   ============== ==================== ================= ===============================================
   Pin            Resets               Assertion         Release
   ============== ==================== ================= ===============================================
   ``rst_core_n`` core and cfg domains asynchronous, low two-stage synchronizers on clk_core and clk_cfg
   ``rst_fir_n``  fir domain           asynchronous, low a two-stage synchronizer on clk_fir
   ============== ==================== ================= ===============================================

The two resets are independent and can be asserted and released in any
order. The specification states what a reset of one domain alone does to
the other, and the interface document states what the ports and registers
show during and after each reset. After its release each domain clears its
RAMs before it takes traffic. The sample port ignores words until the fir
RAMs are cleared, and the AXI4-Lite ready outputs stay low until the cfg
domain has left reset and cleared the secondary-path RAM. STATUS bits 0 and
1 show the two clears.

A start from reset therefore goes in this order:

1. Both resets are released with clk_core and clk_fir running.
2. STATUS is read until bits 0 and 1 are set.
3. The secondary-path model is written through the SPATH window while
   CTRL.ADAPT is clear.
4. CTRL clears MUTE, and sets ADAPT no earlier than one block period
   (16 sample periods) after the last SPATH write.

In test mode the reset synchronizers are bypassed, so the reset pins reach
every register directly.

Power
-----

The block has one supply pair, VDD and VSS, to which the SRAMs' vccd1 and
vssd1 are connected. Its supply pins are the met5 straps of its grid, which
cross the whole block, and the SoC grid lands on them. The block routes
its signals on met1 to met4 only, and met5 over the block carries the SoC
grid.

The block is held to a static IR drop of 3% per rail, counting 2 mW for
each SRAM, which is an estimate. The SoC grid's drop up to the met5 straps
adds to the block's, so the chip's supply budget shares the limit between
the two levels.

SRAM models
-----------

The nine SRAMs are six sky130_sram_1kbyte_1rw1r_32x256_8 and three
sky130_sram_2kbyte_1rw1r_32x512_8 macros from the kit. Their Liberty views
exist only for the typical corner (1.8 V, 25 C). The block's timing at the
ss and ff corners uses these views with a derate of 10% in place of 5%.
Every figure that rests on them is an estimate: the timing of paths that
start or end at an SRAM (among them the tap RAM read and the weight
read-modify-write at 84 MHz), the block's Liberty view wherever such a path
reaches a port, the 2 mW per SRAM in the IR drop, and the SRAMs' share of
the block's power.

Scan and test
-------------

.. table:: Test pins

   =================================== ====================================================
   Pin                                 Use
   =================================== ====================================================
   ``scan_clk``                        shift clock, 25 MHz, from the test pad
   ``scan_en``                         1 to shift, 0 to capture
   ``test_mode``                       1 in test, 0 in functional operation
   ``test_occ_sel``                    capture domain, 0 clk_core and 1 clk_fir
   ``scan_in[7:0]``, ``scan_out[7:0]`` eight chains, their lengths within 10% of each other
   =================================== ====================================================

In functional operation the SoC holds ``test_mode`` and ``scan_en`` at 0.
In shift both OCCs pass scan_clk to every register. In capture the OCC that
``test_occ_sel`` selects passes exactly two functional clock pulses and the
other passes none. The modes and their pin values are tabled in the
specification's clocking section.

The tester holds scan_clk low across every change of ``scan_en``, keeps
clk_core and clk_fir running throughout test mode, and changes
``test_mode`` and ``test_occ_sel`` only while ``scan_en`` is high. The
margins of these rules and the shortest capture window are given with the
on-chip clock controller in the specification's clocking section.

What the SoC provides
---------------------

- clk_core at 84 MHz from the SoC PLL and clk_fir at 73.728 MHz from the
  audio PLL, with its clk_fir tree balanced against the block's insertion
  delay.
- ``rst_core_n`` and ``rst_fir_n``, asynchronous and active low.
- An AXI4-Lite master clocked by ``cfg_clk``, within the 11 ns budgets,
  and a receiver for ``irq``.
- The sample source and the anti-noise sink in the audio subsystem on
  clk_fir, within the 5.4 ns budgets and the framing rules.
- The supply grid on met5 over the block, with the IR drop limit shared
  between the levels.
- ``test_mode`` and ``scan_en`` at 0 and scan_clk low in functional
  operation, and the scan and test pins connected to the tester.

Sign-off run: shift timing, clock layers and the always-on balancing
====================================================================

``make signoff NUM_CORES=6 ROUTE_CORES=8 SIGNOFF_RECORD=--record`` ran on
2026-12-23 in a fresh clone of commit 94af8e4, with build/ a link to an
empty folder. It follows the release run (record 08) with the fixes below,
each at a cause found in that run. Synthesis to global routing took 17
minutes, the route stage 3 hours 7 minutes (detailed routing 2 hours 14
minutes of it: the stubborn-tile iterations took 10 to 20 minutes each from
the 33rd on, with 50 to 4 violations left), the final stage and views 13 minutes, and
signoff about 40 with DRC beside it.

Causes and fixes
----------------

Shift hold. The release run missed hold in shift by 76 ps at ff on the
fir-to-core gray-code synchronizers (``u_cdc/u_swap``, ``u_drop``,
``u_overrun``: fir tree to clk_cfg tree). Timed on the routed database of
record 08 with each corner's own extraction, the flow's constraints found
no such path, and sign-off's shift constraints found it at -0.08 ns. The
flow's constraints define clk_cfg as a generated clock on the cfg gate's
output, and that stops ``scan_clk`` there, so in the flow the cfg tree
never carries ``scan_clk``. Three ways to time it in the flow were tried
on that database (scratch scripts, not committed):

- ``-add`` on the flow's clk_cfg: ``scan_clk`` still stopped at the gate
  (no path to the synchronizers).
- a second generated clock, ``scan_cfg``, from ``scan_clk`` on the gate's
  output: the path was timed, but with both corners loaded its latency up
  to the gate took the slow corner's delays at ff (2.94 ns at the gate
  against 1.08), so hold read -1.94 ns in place of -0.08.
- sign-off's shift constraints as a second mode in the same session
  (``read_sdc -mode shift``, ``define_scene``): every slack then read INF,
  and ``set_scene`` failed (``invalid command name "set_scene_cmd"``).

The fix is a stage of its own, ``flow/shift_repair.tcl``, between the
repair after the tree and global routing. It reads sign-off's shift
constraints with both corners and repairs hold and setup with placement
estimates. On the placement of record 08 it read -0.06 ns on the same
endpoint; with a hold margin of 0.15 ns it found 1,436 endpoints and added
1,410 buffers (the shift paths that the flow brings to 0.10 ns), with the
flow's own 0.10 ns it found the 32 synchronizer endpoints and added 32
buffers. The flow mode cannot see those paths, so the later repairs leave
the added delay alone.

Extraction in the route stage. The route stage's ECO extracted once with
the platform's rules file for both corners. On the routed database of
record 08, the kit's maximum and minimum rules per corner (as sign-off and
the views extract) read setup -0.01 ns on ``rst_fir_n`` to
``u_fbank/issue_done``, which sign-off failed in shift (and -0.11 ns on a
scan-enable path that only the flow's constraints time), and the 14 slew
and 3 capacitance pins that sign-off failed. Those pins sit behind two
repair buffers that the ECO itself had added (``u_fir/wire4222``,
``hold4259``), whose routed wires it never timed. The ECO now reads
both corners' extraction (``flow/extract.tcl``, shared with the views), its
setup margin is 0.15 ns, and it reports slack, slew and capacitance again
after routing the changed nets. Extracting both corners took 1.5 minutes.

Clock layers. Clock nets route on met3 and met4 only, where the double-width
rule applies (record 08: routed trunks on minimum-width met2 put the core
tree 0.73 ns over the clock stage's estimate).

Always-on balancing. The always-on port registers (``capture_valid`` and
the AXI4-Lite valid registers) get no balancing chain. On the placement of
record 08, the clock stage then padded 121 groups by 52 chains (was 123 by
54), the mean arrival at the AXI4-Lite port registers moved from 3.787 to
3.755 ns, and the repair after the tree ended at setup +0.15, hold +0.10 ns
as before with 943 hold buffers (was 923).

SRAM outputs. A load farther than 50 um from its SRAM output pin (was 100)
is placed beside the pin: u_hist ``dout1[29]`` drove a repeater 75 um away
and a diode, 27.82 fF against 27.56 fF, and repair does not buffer a
macro's pin. The placement moved 267 loads (112 before).

Flow figures
------------

.. code-block:: text

   sram outputs: 267 loads moved beside their pins
   balance: 148 groups, 121 padded by 52 chains, latest clk_cfg 4.115 clk_core 4.115 clk_fir 3.674
   repair (flow mode):   worst slack max 0.15, min 0.10; 943 hold buffers
   shift stage:          before: max 0.25, min -0.06; 32 hold buffers; after: max 0.25, min 0.10
   global route:         no overflow (met1 27.8%, met2 33.7%, met3 13.8%, met4 15.2%);
                         after repair max +0.04, min +0.07 (release run: -0.12, -0.08)
   route, extracted:     max -0.19, min 0.00, 210 slew and 48 capacitance pins
   ECO:                  149 resized, 59 buffers, 3 resized for setup, 20 hold buffers;
                         429 cells changed, 924 nets routed again
   routed again:         max +0.18, min +0.08; 15 slew pins (worst 2.49 ns), 7 capacitance pins

Sign-off
--------

.. code-block:: text

   PASS  design size bench structure equiv crossings coverage antenna placement gatesim grid
         macros parasitics corners power mutants exceptions sdc constrained ir rtl lvs
   OPEN  electrical   16 of 28 items passed
   FAIL  slack        63 of 66 items passed   (only the three stale pending rows of record 08:
                                               "nothing fails under the pending row ... remove the row")
   FAIL  clocks       6 of 21 items passed    (port skew, below, and the open insertion items)
   FAIL  routing      5 of 6 items passed     rules/Min_Area/met3: 2329 shapes

Setup and hold now hold in every mode and corner (worst slack over all of
sign-off's timed paths, ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - setup ss
     - hold ss
     - setup tt
     - hold tt
     - setup ff
     - hold ff
   * - func and capture
     - +0.180
     - +0.459
     - +3.645
     - +0.173
     - +4.164
     - +0.079
   * - shift
     - +0.223
     - +0.459
     - +5.617
     - +0.173
     - +7.875
     - +0.079

Clock trees (own clock report, routed, extracted, from the pin):

.. code-block:: text

   func     ss_100C_1v60   core       18759     3.843     4.614     0.771  fail (insertion over 3.8 ns)
   func     ss_100C_1v60   fir         2228     3.443     3.843     0.400  fail (insertion over 3.8 ns)
   func     ss_100C_1v60   cfg          298     3.923     4.068     0.145  fail (insertion over 3.8 ns)
   shift    ss_100C_1v60   core       19057     4.861     5.632     0.771  fail (insertion over 3.8 ns)
   shift    ss_100C_1v60   fir         2228     3.454     3.854     0.400  fail (insertion over 3.8 ns)
   func     ff_n40C_1v95   core       18759     1.357     1.720     0.363  pass
   func     ff_n40C_1v95   fir         2228     1.207     1.431     0.224  pass
   shift    ff_n40C_1v95   core       19057     1.776     2.139     0.363  pass
   func     ss_100C_1v60   cfg_clk pin 3.885 ns, mean of 104 AXI4-Lite port registers (clk_cfg) 3.953 ns, difference -0.068 ns  pass

Clock nets on met3 and met4 took 0.30 ns off the routed core insertion in
func (4.913 to 4.614 ns), 0.58 ns in shift (6.208 to 5.632), 0.13 ns off
the fir tree, and the core skew from 1.172 to 0.771 ns at ss (0.467 to
0.363 at ff). Insertion still misses 3.8 ns at ss in every domain, and the
core skew misses 0.6 ns.

What failed that the release run passed
---------------------------------------

Port skew. Sign-off holds each port register's clock arrival within 0.5 ns
(clk_fir) and 0.71 ns (clk_cfg) of the mean of its port's registers:

.. code-block:: text

   fail port_skew/func/ss_100C_1v60/clk_fir: 2.2294 ns (at most 0.5), u_fir/capture_valid$_DFF_PN0_/CLK at 1.271, mean 3.5
   fail port_skew/func/ss_100C_1v60/clk_cfg: 2.191 ns (at most 0.71424), u_regs/w_seen$_DFF_PN0_/CLK at 1.588, mean 3.779; 3 of 106 port registers over

The always-on port registers, unbalanced, clock 2.2 ns before their ports'
other registers. The balancing chains are therefore required, and commit
after this run restores them; the idle ratio keeps its 38 uW. This was the
third attempt at the idle ratio (records 06, 08 and this one) and it cannot
stand.

Min area on met3. Sign-off's routing check found 2,329 met3 shapes under
the minimum area (0.585 x 0.33 um pads, on signal and clock nets across the
die) where the router's own last pass reported none. The new step in the
route stage is an extraction of both corners after the final routing, for
the report; OpenRCX orders each net's wires as it extracts, and the
database saved after it is the one sign-off reads. The same ordering is the
likely source of the off-orthogonal wires (DRT-1010) that stopped the
sign-off ECO of record 08, which also extracted before routing in a new
session. To check it, the release run's final database, which passed the
routing check in record 08, was read, extracted with the kit's maximum
rules (``extract_corner max``) and written again, and ``signoff run --only
routing`` read it:

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 532 s
         fail rules/Min_Area/met3: 2038 ... axi_awaddr[4] at 1927.757 2179.060 um, axi_awaddr[5] ...
         fail rules/NS_Metal/met1: 2 ... core_rst_n_tree0_251_net, core_rst_n_tree0_51_net

The route stage now extracts for its last report only after the database is
saved (commit after this run). The extraction ahead of the ECO stays where
it was in the release run, which passed the routing check.

Electrical. The ECO's repair_design ran on nets whose new buffers had no
parasitics (EST-0027, wire-load models), so it chose clkbuf_1 wire buffers
for runs of 300 um (``u_fir/wire3818`` drives 136.4 fF against 81.5 fF,
slew 2.49 ns at the two gates behind it), and the history RAM's
``dout1[1]`` got a repeater 89 um from the pin after placement had moved
its load beside it (43.88 fF against 27.56 fF at tt). The placement fix
holds only until a later repair inserts a new load.

Idle ratio
----------

.. code-block:: text

   run               window ns   cells mW   clock mW  clock %  leakage mW
   test=workload       8035178     1.2092     0.4889     40.4      0.0013
   test=idle            813840     0.1962     0.1262     64.3      0.0013
   idle ratio 16.23% (limit 15%)
   test=idle_block      813840     0.1962     0.1262     64.3      0.0013
   idle ratio 16.22% (limit 15%)

Without the balancing chains of the always-on port registers the idle run
drew 0.196 mW against 0.227 (31 uW less, 38 uW estimated), and the workload
1.209 mW against 1.240, since the chains toggle in both: 16.2% against
18.3%. That configuration fails port skew, so 16.2% is not a figure the
design can keep; with the balancing restored the best standing figure stays
18.3% (record 08). What remains in idle is the always-on structure listed in
record 08 less the chains: the always-on registers, the clkbuf_2 beside each
OCC, the always-on gates, the clock port buffers and the OCC and divider
logic.

Own checks
----------

``make own-checks`` beside signoff: the OCC, four-state, clock-gating and
RAM-init tests passed (103, 9, 32, 37); scan shift through all eight chains
on the final netlist passed (5,332 shift cycles, 666 s); chains 17 checks
passed; the floorplan check passed (domain regions among them). The clock
report failed at ss in func, shift and capture (insertion, above), and the
idle ratio failed (16.2%, above).

Not done, and next
------------------

This run is not the design of the current commit: the commit after it
restores the always-on port-register balancing and moves the route stage's
last extraction after the save, and neither has been through a full run.
With those, the expected verdict is the release run's less the shift slack
misses: slack passing, routing and DRC clean as in record 08 (on the
evidence of the extraction check above, not of a run), port skew passing as
in record 08, electrical and the clock targets open.

- Electrical: give the route stage's ECO parasitics for the nets it
  creates (the wire buffers were sized with wire-load models, EST-0027), or
  keep clkbuf_1 and buf_1 out of its repair, and repeat the SRAM-pin rule
  after the last repair that can add a load there.
- Clock-pin slew: read why the met3/met4 leaves put 394 pins over 150 ps
  where the met2 ones put 269.
- The idle ratio has had three attempts (records 06, 08 and this one) and
  clock insertion more than three (the arrangements of record 07, the
  central core OCC of record 08, the met3 and met4 clock layers here); both
  stand in signoff/pending with their best figures.

With the renewed signoff/pending (the three stale slack rows removed, the
electrical rows carrying this run's figures), ``signoff run --only
slack,electrical`` on this run's database read:

.. code-block:: text

   OPEN  electrical   16 of 28 items passed
   PASS  slack        63 of 63 items passed
   figures: period_ns=11.904 setup_slack_ns=0.18007 hold_slack_ns=0.079118

The routed layout of this run (final GDS, ``scripts/routed_picture.py``):

.. image:: 09-layout.png

include = "signoff/anc.limits.toml"
design = "design.json"
# about 90,000 cells flat: every tool gets four times its usual time-out
patience = 4

# function

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is stitched after placement, so the RTL has no chains; functional mode holds scan_en and test_mode at 0"

[vars]
flow = "build/flow"
stage = "final"
power_test = "workload"
power_from = "workload_from_ns"

# The idle ratio repeats the power check with -D power_test=idle -D power_from=idle_from_ns, and with
# -D power_test=idle_block. Every power run ends its window at power_to_ns, before any register read
# that follows it.
[power]
workload = "test=$power_test"
from_ns = "$power_from"
to_ns = "power_to_ns"

# Periods faster than the core while adapting, then the 4,000-cycle rate:
# drops must stop and swaps come one a block. The top bench's model does
# not predict the drops of an overload, so this bench checks counter steps.
[[extra_bench]]
top = "overload_tb"
files = ["tests/blocks/overload_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+fast_periods=246 +fast_spacing=234 +spacing=4000 +settle_blocks=2 +checked_blocks=2"]

# Shift, with both resets taken through the test-mode bypass. The whole
# block then runs on scan_clk, and AXI4-Lite, the RAM clears and sample
# periods are checked.
[[extra_bench]]
top = "test_mode_tb"
files = ["tests/blocks/test_mode_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+periods=4"]

# implementation

[files]
synth = "$flow/orfs/results/sky130hd/anc/base/1_2_yosys.v"
odb = "$flow/anc/$stage.odb"
gds = "$flow/anc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words, so address bits 1:0 are ignored as the interface specification states"


[[allow]]
what = "unread_input"
names = ["smp_in_data[0]", "smp_in_data[1]", "smp_in_data[2]", "smp_in_data[3]", "smp_in_data[4]", "smp_in_data[5]", "smp_in_data[6]"]
reason = "each sample is rounded to 16 bits (ANC block architecture, Units and data flow) by adding 2^7 and dropping eight bits, so bits 6:0 cannot change the result"

[[timing.macro_pin]]
name = ["u_fir/u_tap*/u_ram/*", "u_fir/u_hist/u_ram/*", "u_nlms/u_wre/u_ram/*", "u_nlms/u_wim/u_ram/*", "u_nlms/u_sbhist/u_ram/*", "u_nlms/u_spath/u_ram/*"]
reason = "the SRAM views limit every input to 0.04 ns of slew, which no cell meets (their tables end there); these pins are held to the constraints' 1.5 ns like every other pin"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches (dlxtn) where a chain passes from one domain's clock tree to another; they pass data only in shift"

# crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.bank_q", "u_cdc.u_drop.gray_q", "u_cdc.u_overrun.gray_q", "u_cdc.u_smp_fifo.rd_gray", "u_cdc.u_smp_fifo.rd_ptr[4]", "u_cdc.u_smp_fifo.wr_gray", "u_cdc.u_swap.gray_q", "u_cdc.u_tap_fifo.rd_gray", "u_cdc.u_tap_fifo.rd_ptr[4]", "u_cdc.u_tap_fifo.wr_gray", "u_cdc.wake_to_fir", "u_regs.cfg_mute"]
reason = "Gray-coded FIFO pointers and event counters, and single-bit levels (active bank, wake request, mute), each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.wake_to_core", "u_cdc.init_done_q"]
gated_by = ["u_clkrst.core_rst_n", "u_cdc.cfg_status_rst_n"]
reason = "registered wake request and RAM-clear status into two-stage synchronizers whose clear is the receiving side's own synchronized reset"

[[crossing]]
scheme = "reset"
from = ["rst_fir_n"]
to = ["u_clkrst.u_fir_reset.u_sync.q", "u_clkrst.u_fir_reset.u_sync.stage1"]
modes = ["func"]
reason = "the clk_fir reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clkrst.u_cfg_reset.u_sync.q", "u_clkrst.u_cfg_reset.u_sync.stage1", "u_clkrst.u_core_reset.u_sync.q", "u_clkrst.u_core_reset.u_sync.stage1"]
modes = ["func"]
reason = "the clk_core reset pin, released through the clk_core and clk_cfg synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_clkrst.u_core_reset.u_sync.q", "u_clkrst.u_fir_reset.u_sync.q"]
to = ["u_clkrst.u_core_reset_in_fir.seen", "u_clkrst.u_fir_reset_in_core.seen"]
modes = ["func"]
reason = "each domain's synchronized reset clears only the catch flop of its crossing in the other domain; a synchronizer on the receiving clock takes that output as data, so the other domain's logic sees both the assertion and the release on its own clock edges"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.u_tap_fifo.g_word[*].word", "u_cdc.u_smp_fifo.g_word[*].word"]
to = ["u_cdc.u_tap_fifo.rd_data", "u_cdc.u_smp_fifo.rd_data"]
reason = "FIFO words, written before the Gray write pointer that makes them readable crosses its synchronizer; the read select follows from that pointer"

[[crossing]]
scheme = "static"
from = ["test_occ_sel"]
modes = ["capture"]
reason = "the capture domain select, set by the tester before a pattern is shifted in and held until the next"

kind = "block"
kit = "sky130hd"
cells = 76000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 2.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 2.0

[[timing.clock]]
name = "clk_core"
modes = ["func", "shift", "capture"]
period_ns = 11.904
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "clk_fir"
modes = ["func", "shift", "capture"]
period_ns = 13.563
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "clk_cfg"
modes = ["func", "capture"]
period_ns = 23.809
uncertainty_ns = [0.05, 0.7]

[[timing.clock]]
name = "scan_clk"
modes = ["func", "shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.35]

[[timing.port]]
name = "smp_in_*"
modes = ["func", "capture"]
input_ns = [0.0, 5.4]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "anc_out_*"
modes = ["func", "capture"]
output_ns = [0.0, 5.4]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "axi_*"
modes = ["func", "capture"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "irq"
modes = ["func", "capture"]
output_ns = [0.0, 11.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20
against = "pin"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20
against = "pin"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[goal]]
figure = "bench_max_latency_cycles"
max = 140

[[goal]]
figure = "bench_block_cycles"
max = 336000

[[goal]]
figure = "die_area_um2"
max = 6340000

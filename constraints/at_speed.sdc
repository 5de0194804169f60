set sdc_dir [file dirname [info script]]

# clk_core
create_clock -name clk_core -period 11.904 [get_ports clk_core]
set_clock_uncertainty -setup 0.35 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_fir
create_clock -name clk_fir -period 13.563 [get_ports clk_fir]
set_clock_uncertainty -setup 0.35 [get_clocks clk_fir]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fir]

# clk_cfg
# The cfg gate passes every other clk_core edge, enabled by the divider
# register. The source is the clk_core port, because from the gate's own CLK
# pin OpenSTA follows the divider loop and never finishes the latency search.
create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 [get_pins u_clkrst/u_cfg_gate/u_icg/GCLK]
set_clock_uncertainty -setup 0.70 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]

# forwarded cfg_clk
create_generated_clock -name cfg_clk -source [get_pins u_clkrst/u_cfg_gate/u_icg/GCLK] -master_clock clk_cfg -divide_by 1 [get_ports cfg_clk]

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.35 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

source [file join $sdc_dir common.sdc]
source /opt/signoff/sdc.tcl

# sample in and anti-noise out
set fir_outside [at_mean_arrival clk_fir]
set sample_in [get_ports {smp_in_data[*] smp_in_ch[*] smp_in_valid}]
set sample_out [get_ports {anc_out_data[*] anc_out_ch anc_out_valid}]
set_input_delay {*}$fir_outside -max 5.4 $sample_in
set_input_delay {*}$fir_outside -min 0.0 $sample_in
set_output_delay {*}$fir_outside -max 5.4 $sample_out
set_output_delay {*}$fir_outside -min 0.0 $sample_out

# axi4-lite and irq
set cfg_outside [at_mean_arrival clk_cfg]
set axi_in [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] irq}]
# The master runs on cfg_clk, whose edge at the pin may lie up to 0.25 ns
# from the mean arrival at these registers (the clock report holds it there
# at every corner). That offset is taken from both sides of each budget.
set cfg_clk_offset 0.25
set_input_delay {*}$cfg_outside -max [expr {11.0 + $cfg_clk_offset}] $axi_in
set_input_delay {*}$cfg_outside -min [expr {-$cfg_clk_offset}] $axi_in
set_output_delay {*}$cfg_outside -max [expr {11.0 + $cfg_clk_offset}] $axi_out
set_output_delay {*}$cfg_outside -min [expr {-$cfg_clk_offset}] $axi_out

# scan ports
# In func and capture the chains are idle: scan_in reaches only scan data pins,
# which are ignored while scan_en is low, and scan_out shows a register that
# the tester does not strobe. Both are bounded like asynchronous pins; scan_in
# is clocked by scan_clk at zero delay only so that its paths count as timed.
# The flow's constraints (scan_en free) give them the shift budgets instead,
# so that repair sees the hold of scan_in behind the tree's insertion.
if {[info exists ::flow_scan_ports] && $::flow_scan_ports} {
  set_input_delay -clock scan_clk -max 16.0 [get_ports {scan_in[*]}]
  set_input_delay -clock scan_clk -min 0.0 [get_ports {scan_in[*]}]
  set_output_delay -clock scan_clk -max 16.0 [get_ports {scan_out[*]}]
  set_output_delay -clock scan_clk -min 0.0 [get_ports {scan_out[*]}]
} else {
  set_input_delay -clock scan_clk 0.0 [get_ports {scan_in[*]}]
  set_max_delay -ignore_clock_latency 11.904 -from [get_ports {scan_in[*]}]
  set_max_delay -ignore_clock_latency 11.904 -to [get_ports {scan_out[*]}]
  set_false_path -hold -from [get_ports {scan_in[*]}]
  set_false_path -hold -to [get_ports {scan_out[*]}]
}

# resets
# Both reset pins are asynchronous. In func they reach only the first
# synchronizer stages, in test mode every register through the bypass. The
# bound keeps the release inside one cycle of the faster clock, and hold is
# not a property of an asynchronous pin.
set_max_delay -ignore_clock_latency 11.904 -from [get_ports {rst_core_n rst_fir_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fir_n}]

# capture domain select
# test_occ_sel is static: the tester sets it before a pattern is shifted in and
# holds it until the next one, so it only needs to settle within a cycle.
set_max_delay -ignore_clock_latency 11.904 -from [get_ports test_occ_sel]
set_false_path -hold -from [get_ports test_occ_sel]

# clk_fir to clk_core
# Every crossing ends at a two-stage synchronizer, at a FIFO read register
# whose word was written two read cycles before its pointer arrives, or at the
# reset pins of the synchronizer that tells the other domain of a reset. The
# bound of one clk_core period keeps the Gray pointer bits within a cycle of
# each other. Hold has no meaning between asynchronous clocks.
set fir_to_core [get_pins {
  u_cdc/u_smp_fifo/g_wr_sync*/stage1*/D
  u_cdc/u_smp_fifo/rd_data*/D
  u_cdc/u_tap_fifo/g_rd_sync*/stage1*/D
  u_clkrst/u_core_wake_sync/stage1*/D
  u_clkrst/u_fir_reset_in_core/seen*/RESET_B
}]
set_max_delay -ignore_clock_latency 11.904 -from [get_clocks clk_fir] -to $fir_to_core
set_false_path -hold -from [get_clocks clk_fir] -to $fir_to_core

# clk_core to clk_fir
# The same structures in the other direction, with the same bound.
set core_to_fir [get_pins {
  u_cdc/u_tap_fifo/g_wr_sync*/stage1*/D
  u_cdc/u_tap_fifo/rd_data*/D
  u_cdc/u_smp_fifo/g_rd_sync*/stage1*/D
  u_clkrst/u_fir_wake_sync/stage1*/D
  u_clkrst/u_core_reset_in_fir/seen*/RESET_B
}]
set_max_delay -ignore_clock_latency 11.904 -from [get_clocks clk_core] -to $core_to_fir
set_false_path -hold -from [get_clocks clk_core] -to $core_to_fir

# clk_fir to clk_cfg
# Gray-coded event counters and two status levels, each into a two-stage
# synchronizer. One clk_fir period keeps the counter bits within a cycle of
# each other.
set fir_to_cfg [get_pins {
  u_cdc/u_drop/g_sync*/stage1*/D
  u_cdc/u_overrun/g_sync*/stage1*/D
  u_cdc/u_swap/g_sync*/stage1*/D
  u_cdc/u_bank_sync/stage1*/D
  u_cdc/u_init_sync/stage1*/D
}]
set_max_delay -ignore_clock_latency 13.563 -from [get_clocks clk_fir] -to $fir_to_cfg
set_false_path -hold -from [get_clocks clk_fir] -to $fir_to_cfg

# clk_cfg to clk_fir
# CTRL.MUTE, a level, into a two-stage synchronizer.
set cfg_to_fir [get_pins u_cdc/u_mute_sync/stage1*/D]
set_max_delay -ignore_clock_latency 13.563 -from [get_clocks clk_cfg] -to $cfg_to_fir
set_false_path -hold -from [get_clocks clk_cfg] -to $cfg_to_fir

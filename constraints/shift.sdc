# test mode: root gates open, reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# shift: both OCCs pass scan_clk and every chain shifts on it
set_case_analysis 1 [get_ports scan_en]

# scan_clk
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.35 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# forwarded cfg_clk
# The cfg gate is held open by scan_en, so cfg_clk carries scan_clk.
create_generated_clock -name cfg_clk -source [get_ports scan_clk] -divide_by 1 [get_ports cfg_clk]

# clk_core and clk_fir
# In shift they clock only the OCC pulse control, which waits for scan_en to
# fall.
create_clock -name clk_core -period 11.904 [get_ports clk_core]
set_clock_uncertainty -setup 0.35 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
create_clock -name clk_fir -period 13.563 [get_ports clk_fir]
set_clock_uncertainty -setup 0.35 [get_clocks clk_fir]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fir]

# The functional and root gates are enabled by ~test_mode or a capture pulse
# gated with ~scan_en, which is low in shift. OpenSTA does not evaluate a
# latch-based gate's enable, so their clock arcs are cut to keep clk_core and
# clk_fir off the trees.
set_disable_timing -from CLK -to GCLK [get_cells {
  u_clkrst/u_core_occ/u_func_gate/u_icg u_clkrst/u_fir_occ/u_func_gate/u_icg
  u_clkrst/u_core_occ/u_root_gate/u_icg u_clkrst/u_fir_occ/u_root_gate/u_icg
}]

source [file join [file dirname [info script]] common.sdc]

# scan ports, against scan_clk at the pin
set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay -clock scan_clk -max 16.0 $scan_in
set_input_delay -clock scan_clk -min 0.0 $scan_in
set_output_delay -clock scan_clk -max 16.0 $scan_out
set_output_delay -clock scan_clk -min 0.0 $scan_out

source /opt/signoff/sdc.tcl

# functional ports
# While the chains shift, the functional inputs reach only data pins that
# scan_en deselects, and the outputs follow the chains without being strobed.
# They carry no budget in this mode and are bounded like asynchronous pins to
# one scan_clk period.
set sample_in [get_ports {smp_in_data[*] smp_in_ch[*] smp_in_valid}]
set sample_out [get_ports {anc_out_data[*] anc_out_ch anc_out_valid}]
set axi_in [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] irq}]
set_max_delay -ignore_clock_latency 40.0 -from [concat $sample_in $axi_in]
set_max_delay -ignore_clock_latency 40.0 -to [concat $sample_out $axi_out]
set_false_path -hold -from [concat $sample_in $axi_in]
set_false_path -hold -to [concat $sample_out $axi_out]

# resets and capture domain select
# Asynchronous and static pins, bounded to one cycle of the fastest functional
# clock as in func; hold is not a property of an asynchronous pin.
set_max_delay -ignore_clock_latency 11.904 -from [get_ports {rst_core_n rst_fir_n test_occ_sel}]
set_false_path -hold -from [get_ports {rst_core_n rst_fir_n test_occ_sel}]

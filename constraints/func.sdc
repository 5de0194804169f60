# functional mode: the OCCs pass clk_core and clk_fir
set_case_analysis 0 [get_ports test_mode]
# no chain shifts in functional mode
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] at_speed.sdc]

# The shift gates are enabled by test_mode & scan_en, which is low in this
# mode. OpenSTA does not evaluate a latch-based gate's enable, so their clock
# arcs are cut to keep scan_clk off the functional trees.
set_disable_timing -from CLK -to GCLK [get_cells {u_clkrst/u_core_occ/u_shift_gate/u_icg u_clkrst/u_fir_occ/u_shift_gate/u_icg}]

# A scan lockup latch feeds only a scan data pin, which this mode never
# selects with scan_en low. The latch joins two domains' chains, so its path
# is bounded like a crossing, and hold has no meaning between the two clocks.
set_max_delay -ignore_clock_latency 11.904 -through [get_pins scan_lockup_*/Q]
set_false_path -hold -through [get_pins scan_lockup_*/Q]

# functional mode: the OCCs pass clk_core and clk_fir
set_case_analysis 0 [get_ports test_mode]
# no chain shifts in functional mode
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] at_speed.sdc]

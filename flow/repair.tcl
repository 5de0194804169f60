source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

open_stage cts
set ::clock_tree_built 1
read_mode flow
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*probe* *lpflow*}
estimate_parasitics -placement

# Clock leaves whose register clock pins read over clock_split_slew at ss on
# placement estimates are split in two (settings), so that routing takes the
# new nets with all others; the legalization below places the copies.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
init_repeater_count
set leaves [slow_clock_leaves $clock_split_slew]
split_leaves $leaves
puts "repair: [dict size $leaves] clock leaves over $clock_split_slew ns split: [dict keys $leaves]"
estimate_parasitics -placement

# design rules after the tree
repair_design -verbose

# setup, then hold
# Both corners are loaded, so hold is repaired at ff and setup kept at ss.
# Registers keep their size, as in placement.
set_dont_use {sky130_fd_sc_hd__*df*_2 sky130_fd_sc_hd__*df*_4}
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

puts "placement padding: [set_cell_padding] cells"
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
save_stage repair

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] .. scripts clock_slew.tcl]
# Trial, not part of the flow (runs record 21): the repair stage with the
# split of slow clock leaves replaced by the mend of the leaves over 0.13 ns
# at ss on placement estimates together with their parents
# (scripts/clock_slew.tcl). Placement estimates read run40's slow leaves
# about 0.6 times their extraction. Run it in a clone as flow/repair.tcl.
set trial_clock_slew 0.13

open_stage cts
set ::clock_tree_built 1
read_mode flow
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*probe* *lpflow*}
estimate_parasitics -placement

# Clock leaves whose register clock pins read over trial_clock_slew at ss
# on placement estimates are mended with their parents, so that routing
# takes the new nets with all others; the legalization below places the
# copies.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
init_repeater_count
set clock_leaf_span 250
set clock_parent_loads 4
clock_slew_mend [clock_slew_plan $trial_clock_slew]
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

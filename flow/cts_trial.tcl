source [file join [file dirname [info script]] load.tcl]

open_stage place
read_mode func
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*probe* *lpflow*}

# trunk wires
create_ndr -name clock_double \
  -width [list met3 $trunk_width met4 $trunk_width] \
  -spacing [list met3 $trunk_spacing met4 $trunk_spacing]
set_wire_rc -clock -h_resistance $trunk_resistance -h_capacitance $trunk_h_capacitance \
  -v_resistance $trunk_resistance -v_capacitance $trunk_v_capacitance

# clock roots
# The tree builder moves clock gates toward their sinks, which took the OCCs'
# outputs and the root gates a millimetre from their pins. They are locked
# where placement put them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_clkrst/* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}

# tree
clock_tree_synthesis -root_buf $tree_buffer -buf_list $leaf_buffers -sink_clustering_enable
assign_ndr -ndr clock_double -all_clocks
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_clkrst/* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency
save_stage cts

source [file join [file dirname [info script]] load.tcl]

open_stage repair
set ::clock_tree_built 1
read_mode flow
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# global route
# Lower layers are derated for the pin access of the dense logic, the upper
# ones only a little; the stock 0.5 everywhere overflowed the SRAM channels.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file [file join $stage_dir congestion.rpt]

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage global_route

# detailed route
detailed_route -output_drc [file join $stage_dir route_drc.rpt] -droute_end_iter 40 -verbose 1

# antennas
# Repair after global routing re-routes the touched nets incrementally, and
# with the congestion left that stopped on GRT-0232. Diodes are placed on the
# routed nets instead and routed in a second pass. The SRAM inputs carry
# antenna areas from the LEF copies, so their nets are repaired too.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
detailed_route -output_drc [file join $stage_dir route_drc.rpt] -droute_end_iter 40 -verbose 1
check_antennas -report_file [file join $stage_dir antenna.rpt]
save_stage route

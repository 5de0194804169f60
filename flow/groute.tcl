source [file join [file dirname [info script]] load.tcl]

open_stage shift
set ::clock_tree_built 1
read_mode flow
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*probe* *lpflow*}

# Lower layers are derated for the pin access of the dense logic, the upper
# ones only a little; the stock 0.5 everywhere overflowed the SRAM channels.
# With 0.35 on met3 the transform store's clock leaves overflowed met3
# (runs/06), so met3 and met4 stay at 0.15 and 0.10. met1 and met2 carried
# 28% and 34% of their capacity at 0.30 and 0.35, against 15% on met3 and
# met4, and detailed routing of that guide took over 25 iterations and
# 3 h 20 min to come under 110 violations, at one to two threads for most
# of each iteration (run35, runs/18): met1 and met2 are derated to 0.60 and
# 0.45, as the sign-off tool's notes on sky130hd at size give for halving a
# tile's detailed routing, so that the guides leave the pin-access layers
# to the pins. These are set here, after placement, which would read them.
set route_adjustments {met1 0.60 met2 0.45 met3 0.15 met4 0.10}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
puts "placement padding: [set_cell_padding] cells"

# Without -allow_congestion the router stops with an error if overflow is
# left: detailed routing is not started on an overflowing route.
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file [file join $stage_dir congestion.rpt]

proc report_stage {label} {
  puts "== $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# Repair with the global route's parasitics; each round legalizes and
# re-routes the nets it touched.
estimate_parasitics -global_routing
report_stage "global route"
repair_design -slew_margin $design_margin -cap_margin $design_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $stage_dir congestion_design.rpt]

estimate_parasitics -global_routing
set_dont_use {sky130_fd_sc_hd__*df*_2 sky130_fd_sc_hd__*df*_4}
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $stage_dir congestion_timing.rpt]

# Antennas are repaired on the global route (diodes, then the touched nets
# re-routed). The SRAM inputs carry antenna areas from the LEF copies, so
# their nets are repaired too.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -global_routing
report_stage "after repair"
report_design_area
save_stage groute

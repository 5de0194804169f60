source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reroute.tcl]

open_stage groute
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The global route's guides are stored in the database.
detailed_route -output_drc [file join $stage_dir route_drc.rpt] -droute_end_iter 64 -verbose 1

# Antennas left by detailed routing (the global route's repair saw other
# wires): diodes on the routed nets, then detailed routing again in the same
# session, in up to three rounds. In a new session on the saved database the
# router stopped on pins without access points (DRT-1231) on nets that no
# diode touched. A check that still finds violations stops the stage.
set round 0
set left [check_antennas]
while {$left > 0 && $round < 3} {
  incr round
  puts "antenna round $round: $left nets"
  repair_antennas -ratio_margin 30
  check_placement -verbose
  route_again
  set left [check_antennas]
}
check_antennas -report_file [file join $stage_dir antenna.rpt]
global_connect
check_supplies
if {$left > 0} {
  error "route: $left nets still break the antenna rules after $round rounds"
}
save_stage route

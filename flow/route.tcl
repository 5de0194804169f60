source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reroute.tcl]

# Detailed routing, antenna repair and the timing ECO run in one session: in
# a new session on a routed database the router stopped on pins without
# access points (DRT-1231) on nets that nothing had touched (runs/06).
# The ECO's margins: sign-off's slow corner (maximum RC) read 0.56 ns less
# setup than the flow's extraction on the first routed database.
set eco_setup_margin 0.40
set eco_hold_margin 0.08

open_stage groute
set ::clock_tree_built 1
read_mode flow
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*probe* *lpflow*}
set_dont_use {sky130_fd_sc_hd__*df*_2 sky130_fd_sc_hd__*df*_4}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# The global route's guides are stored in the database.
detailed_route -output_drc [file join $stage_dir route_drc.rpt] -droute_end_iter 64 -verbose 1

# Antennas left by detailed routing (the global route's repair saw other
# wires): diodes on the routed nets, then detailed routing again, in up to
# three rounds.
proc repair_routed_antennas {} {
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
  return $left
}
repair_routed_antennas
save_stage routed

# Timing ECO: slew, capacitance, setup and hold misses, judged with
# parasitics extracted from the routed wires (the constraints carry the 5%
# on-chip variation), are repaired, the changed cells legalized, and their
# nets routed again.
proc report_route {label} {
  puts "== $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $stage_dir routed.spef]
read_spef [file join $stage_dir routed.spef]
report_route "routed, extracted"

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental
repair_design -slew_margin $design_margin -cap_margin $design_margin -verbose
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose
detailed_placement
check_placement -verbose

# nets of new, resized or moved cells lose their wires and are routed again
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changed cells new, resized or moved; [dict size $nets] nets routed again"
global_route -end_incremental
route_again
set left [repair_routed_antennas]

check_antennas -report_file [file join $stage_dir antenna.rpt]
global_connect
check_supplies
if {$left > 0} {
  error "route: $left nets still break the antenna rules"
}
save_stage route

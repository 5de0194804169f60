source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reroute.tcl]

# Timing ECO on the routed database: slew, capacitance, setup and hold
# misses, judged with parasitics extracted from the routed wires (the
# constraints carry the 5% on-chip variation), are repaired, the changed
# cells legalized, and their nets routed again. The margins are set here so
# that changing them reruns this stage alone.
set eco_setup_margin 0.02
set eco_hold_margin 0.05

open_stage route
set ::clock_tree_built 1
read_mode flow
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*probe* *lpflow*}
set_dont_use {sky130_fd_sc_hd__*df*_2 sky130_fd_sc_hd__*df*_4}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $stage_dir eco_in.spef]
read_spef [file join $stage_dir eco_in.spef]

proc report_eco {label} {
  puts "== $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
report_eco "routed"

# each instance's master and place before the repair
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
global_connect
check_supplies
check_antennas -report_file [file join $stage_dir eco_antenna.rpt]
save_stage eco

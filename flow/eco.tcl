source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] extract.tcl]

# Sign-off ECO on the routed database. The route stage repairs in the flow
# mode with one extraction for both corners; sign-off then found hold misses
# in shift between the fir and core trees at ff, 12 ps of setup in shift at
# ss and a few slew and capacitance misses (runs, record 08). This stage
# times shift, where they lie, with each corner's own extraction, repairs
# them and routes the changed nets again.
set eco_setup_margin 0.05
set eco_hold_margin 0.05

open_stage route
set ::clock_tree_built 1
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*probe* *lpflow*}
set_dont_use {sky130_fd_sc_hd__*df*_2 sky130_fd_sc_hd__*df*_4}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# parasitics of each corner
extract_corner max [file join $stage_dir eco_slow.spef]
extract_corner min [file join $stage_dir eco_fast.spef]
read_mode shift
set_propagated_clock [all_clocks]
read_spef -corner slow [file join $stage_dir eco_slow.spef]
read_spef -corner fast [file join $stage_dir eco_fast.spef]

proc report_eco {label} {
  puts "== $label"
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
}
report_eco "shift, before"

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
report_eco "shift, repaired, before routing"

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

# In a new session on the routed database the router stopped on wires with
# segments 10 nm off orthogonal (DRT-1010), on nets that the ECO had not
# touched, and can stop on a pin without an access point (DRT-1231). Those
# nets' wires are taken off and the routing run again.
proc route_eco {} {
  global stage_dir
  set block [ord::get_db_block]
  for {set try 1} {$try <= 10} {incr try} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc [file join $stage_dir eco_drc.rpt] \
      -droute_end_iter 64 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set bad [dict create]
    foreach {-> name} [regexp -all -inline {DRT-1010\] Unsupported non-orthogonal wire [^\n]* on net (\S+)} $output] {
      dict set bad $name [$block findNet $name]
    }
    if {[regexp {Pin (\S+) does not have access point} $output -> pin]} {
      set iterm [$block findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set bad [[$iterm getNet] getName] [$iterm getNet]
      }
    }
    if {![dict size $bad]} {
      error $message
    }
    dict for {name net} $bad {
      if {$net eq "NULL"} {
        error "eco: no net $name ($message)"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: wires of [dict size $bad] nets taken off (try $try)"
  }
  error "eco: detailed routing failed ten times"
}
route_eco

# antennas on the new wires
set round 0
while {[set left [check_antennas]] > 0 && $round < 3} {
  incr round
  puts "eco antenna round $round: $left nets"
  repair_antennas -ratio_margin 30
  check_placement -verbose
  route_eco
}
check_antennas -report_file [file join $stage_dir eco_antenna.rpt]
if {$left > 0} {
  error "eco: $left nets still break the antenna rules"
}
global_connect
check_supplies

extract_corner max [file join $stage_dir eco_slow.spef]
extract_corner min [file join $stage_dir eco_fast.spef]
read_spef -corner slow [file join $stage_dir eco_slow.spef]
read_spef -corner fast [file join $stage_dir eco_fast.spef]
report_eco "shift, routed again"
save_stage eco

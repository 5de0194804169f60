source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reroute.tcl]
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

# Clock ECO on the routed database: register clock-pin slew.
#
# Sign-off holds register clock pins to 150 ps of slew at tt. On run40's
# final database (runs record 20) 131 pins were over, up to 229.78 ps, on
# 34 leaves: clkinv_16 leaves of 3 to 13 registers below the transform
# store's word gates and the transform's first-sample registers. Read at tt
# on sign-off's extraction, the leaves' own output slew was 120 to 207 ps,
# and it followed the slew at their input: 736 to 837 ps at the input gave
# 150 to 207 ps at the output, about 300 ps gave 124 to 135 ps. Their
# parents are clkinv_16 that stand beside the word gate and drive 6 to 12
# leaf inverters (37.7 fF of pin each) 250 to 490 um away; the route
# stage's leaf splits (71 in run40's first ECO round) had put half of those
# leaves there, so that 83 leaves were over 0.2 ns at ss after the round
# against 71 before it. The leaves themselves reach 250 to 900 um.
#
# So this stage mends the parents as well as the leaves. Read at ss on the
# stage's own extraction (the pins read 1.36 to 1.70 times their tt slew in
# run40):
# - each clock repeater that drives a register clock pin over
#   clock_eco_pin_slew is a slow leaf;
# - a slow leaf whose registers span more than clock_eco_leaf_span (half
#   perimeter) is split into groups within it, at most four, each on a copy
#   of the leaf on the same input net;
# - the parent of each slow leaf, where it is a clock repeater, then drives
#   its loads in groups of at most clock_eco_parent_loads, each on a copy of
#   the parent on the parent's input net.
# Copies are of the same cell, so the polarity of every path stays. Each
# copy stands at leaf_point toward its group, as the route stage's splits
# do. Balancing pads are left alone, and a slow pin on a gate or other
# driver is listed, not mended.
#
# The clock edits are legalized and routed, the database extracted again,
# and a second round repairs the setup and hold that the new arrivals
# changed, with the route stage's margins, on the extracted wires.
set clock_eco_pin_slew 0.17
set clock_eco_leaf_span 250
set clock_eco_parent_loads 4
set eco_setup_margin 0.15
set eco_hold_margin 0.08
set eco_weak_buffers {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1
  sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_2}

open_stage route
set ::clock_tree_built 1
read_mode flow
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*probe* *lpflow*}
set_dont_use {sky130_fd_sc_hd__*df*_2 sky130_fd_sc_hd__*df*_4}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# the route stage's padding: the synthesized gates keep theirs, cells made by
# the flow or named in the RTL inside padded modules have none (route.tcl)
puts "placement padding: [set_cell_padding] cells"
set unpadded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first "\\" $name] < 0 && [[$inst getMaster] getType] eq "CORE"
      && [regexp {^u_xform/[^/]+$|^u_xform/u_(cos|sin)/|^u_fbank/u_coeffs/} $name]
      && ![regexp {/_\d+_$} $name]} {
    lappend unpadded $name
  }
}
if {[llength $unpadded]} {
  set_placement_padding -instances [get_cells $unpadded] -left 0 -right 0
}
record_trunk_rules
init_repeater_count

proc worst_pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# register clock pins over the limit at the timer's worst corner, by their
# net: {net name} -> {count worst}
proc slow_register_pins {limit} {
  set slow [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set slew [worst_pin_slew $pin]
    if {$slew <= $limit} {
      continue
    }
    set name [[$iterm getNet] getName]
    if {[dict exists $slow $name]} {
      lassign [dict get $slow $name] count worst
      dict set slow $name [list [expr {$count + 1}] [expr {max($worst, $slew)}]]
    } else {
      dict set slow $name [list 1 $slew]
    }
  }
  return $slow
}

proc report_slow_pins {label} {
  global clock_eco_pin_slew
  set slow [slow_register_pins $clock_eco_pin_slew]
  set pins 0
  set worst 0.0
  dict for {name entry} $slow {
    incr pins [lindex $entry 0]
    set worst [expr {max($worst, [lindex $entry 1])}]
  }
  puts [format "clock eco, %s: %d register clock pins over %.2f ns at ss on %d nets, worst %.3f ns" \
    $label $pins $clock_eco_pin_slew [dict size $slow] $worst]
  return $slow
}

proc net_sinks {net driver} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend sinks [list $iterm {*}[pin_point $iterm]]
    }
  }
  return $sinks
}

# halves the widest group until every group is within the span (um) and
# holds at most the count, or there are max groups
proc group_sinks {sinks span count max} {
  global dbu
  set limit [expr {$span * $dbu}]
  set groups [list $sinks]
  while {[llength $groups] < $max} {
    set widest -1
    set width -1
    for {set i 0} {$i < [llength $groups]} {incr i} {
      set group [lindex $groups $i]
      if {[llength $group] < 2} {
        continue
      }
      set span [group_span $group]
      if {($span > $limit || [llength $group] > $count) && $span > $width} {
        set widest $i
        set width $span
      }
    }
    if {$widest < 0} {
      break
    }
    set halves [split_sinks [lindex $groups $widest]]
    set groups [lreplace $groups $widest $widest {*}$halves]
  }
  return $groups
}

# The driver keeps the first group and stands at leaf_point toward it; each
# other group gets a copy of the driver on its input net. Returns the nets
# whose pins changed.
proc drive_groups {driver groups} {
  set inst [$driver getInst]
  set master [$inst getMaster]
  set net [$driver getNet]
  set input [[input_iterm $inst] getNet]
  set point [pin_point $driver]
  set nets [list $net $input]
  foreach group [lrange $groups 1 end] {
    foreach sink $group {
      [lindex $sink 0] disconnect
    }
    set copy [add_repeater $master $input [leaf_point $point $group]]
    foreach sink $group {
      [lindex $sink 0] connect $copy
    }
    lappend nets $copy
  }
  lassign [leaf_point $point [lindex $groups 0]] x y
  $inst setLocation [expr {max($x - [$master getWidth] / 2, 0)}] [expr {max($y - [$master getHeight] / 2, 0)}]
  return $nets
}

proc mendable {driver} {
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  return [expr {[clock_repeater $inst] && ![is_pad $inst] && [input_iterm $inst] ne "NULL"}]
}

proc mend_clock_slew {} {
  global block clock_eco_pin_slew clock_eco_leaf_span clock_eco_parent_loads dbu
  set slow [report_slow_pins "routed"]
  set leaves {}
  set parents {}
  set unmended {}
  dict for {name entry} $slow {
    set net [$block findNet $name]
    set driver [net_driver $net]
    if {![mendable $driver]} {
      lappend unmended $name
      continue
    }
    lappend leaves $driver
    set parent [net_driver [[input_iterm [$driver getInst]] getNet]]
    if {[mendable $parent] && $parent ni $parents} {
      lappend parents $parent
    }
  }
  puts "clock eco: [llength $leaves] slow leaves, [llength $parents] parents that are clock repeaters; not mended (a gate, pad or other driver): $unmended"
  set nets {}
  set split 0
  foreach driver $leaves {
    set groups [group_sinks [net_sinks [$driver getNet] $driver] $clock_eco_leaf_span 1000000 4]
    if {[llength $groups] > 1} {
      incr split
      puts "clock eco: leaf [[$driver getInst] getName] split in [llength $groups]: [lmap g $groups {llength $g}] registers"
      lappend nets {*}[drive_groups $driver $groups]
    }
  }
  set regrouped 0
  foreach driver $parents {
    set sinks [net_sinks [$driver getNet] $driver]
    set groups [group_sinks $sinks 1e9 $clock_eco_parent_loads 1000000]
    if {[llength $groups] > 1} {
      incr regrouped
      set input [[input_iterm [$driver getInst]] getNet]
      puts "clock eco: parent [[$driver getInst] getName] ([llength $sinks] loads) in [llength $groups] groups: [lmap g $groups {llength $g}]; its input net [$input getName] is driven by [[[[net_driver $input] getInst] getMaster] getName]"
      lappend nets {*}[drive_groups $driver $groups]
    }
  }
  puts "clock eco: $split leaves split, $regrouped parents regrouped"
  return $nets
}

# Routes again the nets of new, resized or moved cells and the listed nets,
# on the guides of the rest, then repairs antennas; the caller has started
# the incremental global routing with the trunk rules off.
proc route_changed {before extra label} {
  global block stage_dir
  legalize_changed $before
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
  foreach net $extra {
    dict set nets [$net getName] $net
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "clock eco, $label: $changed cells new, resized or moved; [dict size $nets] nets routed again"
  global_route -end_incremental -allow_congestion -verbose
  trunk_rules on
  route_again
  set left [repair_routed_antennas]
  global_connect
  check_supplies
  if {$left > 0} {
    check_antennas -verbose -report_file [file join $stage_dir antenna_clock_eco.rpt]
    puts "clock eco, $label: $left nets over the antenna rules (antenna_clock_eco.rpt); sign-off's antenna check will fail on them"
  }
}

proc timing_misses {label} {
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  puts [format "clock eco, %s: %d slew or capacitance misses, setup %.3f ns, hold %.3f ns" $label $electrical $setup $hold]
  return [expr {$electrical + ($setup < 0.0) + ($hold < 0.0)}]
}

extract_both clock_routed
report_route "routed, before the clock ECO"
timing_misses "routed"

# round 1: the clock edits
set before [placement_snapshot]
trunk_rules off
global_route -start_incremental
set edited [mend_clock_slew]
if {[info exists ::env(CLOCK_ECO_PLAN)]} {
  puts "clock eco: plan only (CLOCK_ECO_PLAN), nothing saved"
  exit 0
}
route_changed $before $edited "round 1"
save_stage clock_eco
extract_both clock_eco1
report_route "clock edits routed, extracted"
report_slow_pins "after the clock edits"

# round 2: setup, hold and electrical repair on the extracted wires, where
# a miss is left or setup or hold is within 20 ps of one (sign-off's own
# extraction read run40's route stage within 1 ps of setup and hold)
if {[timing_misses "after the clock edits"] > 0 || [sta::worst_slack_cmd max] * 1e9 < 0.02
    || [sta::worst_slack_cmd min] * 1e9 < 0.02} {
  set before [placement_snapshot]
  trunk_rules off
  global_route -start_incremental
  set_dont_use $eco_weak_buffers
  repair_design -slew_margin $design_margin -cap_margin $design_margin -verbose
  unset_dont_use $eco_weak_buffers
  repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -verbose
  repair_timing -hold -hold_margin $eco_hold_margin -verbose
  route_changed $before {} "round 2"
  check_antennas -report_file [file join $stage_dir antenna.rpt]
  save_stage clock_eco
  extract_both clock_eco2
  report_route "timing repaired, extracted"
  report_slow_pins "after the timing repair"
  timing_misses "after the timing repair"
}

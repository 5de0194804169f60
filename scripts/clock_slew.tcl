# Register clock-pin slew: procedures that mend the clock leaves driving a
# register clock pin over a limit at ss together with their parents. Not
# part of the flow: the runs that put them into the flow (run41 to run45)
# did not finish (runs record 21), and scripts/clock_slew_probe.tcl
# measures them on a database. They need flow/clock_tree.tcl.
#
# Sign-off holds register clock pins to 150 ps of slew at tt. On run40's
# final database (runs record 20) 131 pins were over, up to 229.78 ps, on
# 34 leaves: clkinv_16 leaves of 3 to 13 registers, 32 below the transform
# store's word gates and two on ungated chains. Read at tt
# on sign-off's extraction, the leaves' own output slew was 120 to 207 ps,
# and it followed the slew at their input: 736 to 837 ps at the input gave
# 150 to 207 ps at the output, about 300 ps gave 124 to 135 ps. Their
# parents are clkinv_16 that stand beside the word gate and drive 5 to 12
# leaf inverters (37.7 fF of pin each) 250 to 490 um away, to which the
# route stage's split, which copied each slow leaf onto its parent, added:
# 71 leaves were split in run40's first ECO round and 83 were over 0.2 ns
# at ss after it. The leaves themselves reach 250 to 900 um.
#
# So the parents are mended with the leaves:
# - a slow leaf whose registers span more than clock_leaf_span (um, half
#   perimeter) is split into groups within it, at most four, each on a copy
#   of the leaf on the same input net;
# - the parent of each slow leaf, where it is a clock repeater, then drives
#   its loads in groups of at most clock_parent_loads, each on a copy of the
#   parent on the parent's input net.
# Copies are of the same cell, so no path changes polarity, and each stands
# at leaf_point toward its group, as the earlier split's copies did.
# Balancing pads are left alone, and a slow pin on a gate or other driver is
# listed, not mended. On run40's routed database before its ECO, in run42's
# route stage (0.17 ns at ss on the extracted wires): 1,564 pins on 193
# leaves, 140 leaves split, 65 parents regrouped.

proc worst_pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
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
# holds at most count sinks, or there are max groups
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

# The nets that drive a register clock pin over the limit (ns) at the
# timer's worst corner, read before any edit: nets that an edit makes have
# no parasitics until they are routed and extracted.
proc clock_slew_plan {limit} {
  set slow [dict create]
  set pins 0
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set slew [worst_pin_slew $pin]
    if {$slew <= $limit} {
      continue
    }
    incr pins
    set worst [expr {max($worst, $slew)}]
    dict set slow [[$iterm getNet] getName] 1
  }
  puts [format "clock slew: %d register clock pins over %.2f ns on %d nets, worst %.3f ns" \
    $pins $limit [dict size $slow] $worst]
  return [dict keys $slow]
}

# Mends the planned nets that still exist with a mendable driver: leaves
# split by span, then their parents regrouped. Returns the nets whose pins
# changed.
proc clock_slew_mend {plan} {
  global clock_leaf_span clock_parent_loads
  set block [ord::get_db_block]
  set leaves {}
  set parents {}
  set unmended {}
  foreach name $plan {
    set net [$block findNet $name]
    set driver NULL
    if {$net ne "NULL"} {
      set driver [net_driver $net]
    }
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
  puts "clock slew: [llength $leaves] slow leaves, [llength $parents] parents that are clock repeaters; not mended (gone, a gate, a pad or another driver): $unmended"
  set nets {}
  set split 0
  foreach driver $leaves {
    set groups [group_sinks [net_sinks [$driver getNet] $driver] $clock_leaf_span 1000000 4]
    if {[llength $groups] > 1} {
      incr split
      puts "clock slew: leaf [[$driver getInst] getName] split in [llength $groups]: [lmap g $groups {llength $g}] registers"
      lappend nets {*}[drive_groups $driver $groups]
    }
  }
  set regrouped 0
  foreach driver $parents {
    set sinks [net_sinks [$driver getNet] $driver]
    set groups [group_sinks $sinks 1e9 $clock_parent_loads 1000000]
    if {[llength $groups] > 1} {
      incr regrouped
      set input [[input_iterm [$driver getInst]] getNet]
      puts "clock slew: parent [[$driver getInst] getName] ([llength $sinks] loads) in [llength $groups] groups: [lmap g $groups {llength $g}]; driven by [[[[net_driver $input] getInst] getMaster] getName]"
      lappend nets {*}[drive_groups $driver $groups]
    }
  }
  puts "clock slew: $split leaves split, $regrouped parents regrouped"
  return $nets
}

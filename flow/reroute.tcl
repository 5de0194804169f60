# Detailed routing on a routed database can stop on a pin without an access
# point (DRT-1231) on a net it did not touch; the wires of each net it names
# are taken off and the routing run again, up to ten times.
proc route_again {} {
  global stage_dir
  set block [ord::get_db_block]
  for {set try 1} {$try <= 10} {incr try} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc [file join $stage_dir reroute_drc.rpt] \
      -droute_end_iter 64 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    # The global router marks the guides it writes as congested when its
    # grid is over capacity and congestion is not allowed, and the detailed
    # router refuses them (DRT-0352): run30's route stage stopped so after
    # the first ECO round's antenna repair (runs record 15). Turning the
    # router's setting on afterwards does not clear the marks (a probe on
    # run30's routed database, runs record 16), so the marked guides are
    # written again unmarked, with the same boxes, and the routing is run
    # again, once: the detailed router takes the overflowed edges on the
    # real tracks, as after the ECO's incremental global routing, and
    # sign-off's routing and DRC checks judge the result.
    if {[string match "*DRT-0352*" $message] || [string match "*DRT-0352*" $output]} {
      if {[info exists congestion_retry]} {
        error "reroute: route guides still congested after they were written unmarked ($message)"
      }
      set congestion_retry 1
      set unmarked [unmark_congested_guides]
      if {$unmarked == 0} {
        error "reroute: DRT-0352 with no guide marked congested ($message)"
      }
      puts "reroute: route guides congested (DRT-0352); $unmarked guides written again unmarked (try $try)"
      continue
    }
    # every pin that the router named, since it names several at once
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {![llength $pins]} {
      error $message
    }
    foreach {- pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "reroute: no net at $pin ($message)"
      }
      set net [$iterm getNet]
      puts "reroute: $pin has no access point; wires of [$net getName] taken off (try $try)"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  error "reroute: detailed routing failed ten times"
}

# Writes every guide marked congested again without the mark, with its net,
# layers and box, and returns how many it wrote.
proc unmark_congested_guides {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set marked 0
    set specs {}
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        incr marked
      }
      lappend specs [list $guide [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    if {!$marked} {
      continue
    }
    foreach spec $specs {
      lassign $spec guide layer via box term jumper
      if {![$guide isCongested]} {
        continue
      }
      odb::dbGuide_destroy $guide
      set copy [odb::dbGuide_create $net $layer $via $box 0]
      $copy setIsConnectedToTerm $term
      $copy setIsJumper $jumper
      incr count
    }
  }
  return $count
}


# Antennas left by detailed routing (the global route's repair saw other
# wires): diodes on the routed nets, then detailed routing again, in up to
# six rounds. Each round's routing can leave a few new ones: run19 read 91,
# 18 and 5 nets in the rounds after detailed routing, and 17, 4 and 2 in
# the first ECO round, whose three rounds then ended with 2 nets (runs
# record 12).
proc repair_routed_antennas {} {
  set round 0
  set left [check_antennas]
  while {$left > 0 && $round < 6} {
    incr round
    puts "antenna round $round: $left nets"
    set before [placement_snapshot]
    trunk_rules off
    # -allow_congestion: in the ECO rounds the repair routes its nets again
    # on the global grid that the incremental routing left with overflow
    # (route.tcl); without the flag the repair turns the global router's
    # allow-congestion setting off and the detailed router then stops on
    # the congested guides (DRT-0352, run30, runs record 15).
    repair_antennas -ratio_margin 30 -allow_congestion
    trunk_rules on
    legalize_changed $before
    route_again
    set left [check_antennas]
  }
  return $left
}

# The clock trunks' non-default rules (clock_double, flow/cts.tcl), by net
# name, as detailed routing left them. trunk_rules off takes them off for an
# incremental global routing, and trunk_rules on puts them back on every
# trunk that still exists before the next detailed routing, save or
# extraction (route.tcl says why).
proc record_trunk_rules {} {
  global trunk_rule_of
  set trunk_rule_of [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      dict set trunk_rule_of [$net getName] $rule
    }
  }
  if {![dict size $trunk_rule_of]} {
    error "route: no net has a non-default rule; the clock stage assigns clock_double to the trunks"
  }
  puts "route: [dict size $trunk_rule_of] trunk nets with a non-default rule"
}
proc trunk_rules {state} {
  global trunk_rule_of
  if {![info exists trunk_rule_of]} {
    error "route: trunk_rules $state before record_trunk_rules"
  }
  set block [ord::get_db_block]
  set set 0
  set gone 0
  dict for {name rule} $trunk_rule_of {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      incr gone
      continue
    }
    switch -- $state {
      off {$net setNonDefaultRule NULL}
      on {$net setNonDefaultRule $rule}
      default {error "route: trunk_rules takes off or on, not $state"}
    }
    incr set
  }
  puts "route: trunk rules $state on $set nets ($gone no longer in the design)"
}

# Each cell's master, location and orientation, by name.
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

# Legalizes the cells that are new, resized or moved since the snapshot,
# with every other placed cell locked where it stands (signoff help closing,
# ECOs), so that routed cells keep their wires. The antenna repair's own
# legalization put a diode inside the placement padding of a conb_1 and
# stopped run18's first antenna round (DPL-0033, runs record 12); the
# repair's plain detailed placement in the ECO moved 92,886 cells up to
# 101 um and left 2,459 nets to route again on run17's database.
proc legalize_changed {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
      continue
    }
    if {[dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "legalize: [llength $locked] cells locked, the new, resized and moved ones placed"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc report_route {label} {
  puts "== $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

# Parasitics of the routed wires at both corners, the kit's maximum rules at
# ss and minimum rules at ff, as sign-off extracts them (extract.tcl),
# written to the stage folder as NAME_slow.spef and NAME_fast.spef and read.
proc extract_both {name} {
  global stage_dir
  extract_corner max [file join $stage_dir ${name}_slow.spef]
  extract_corner min [file join $stage_dir ${name}_fast.spef]
  read_both $name
}
proc read_both {name} {
  global stage_dir
  foreach corner {slow fast} {
    set spef [file join $stage_dir ${name}_$corner.spef]
    if {![file exists $spef]} {
      error "no parasitics file $spef"
    }
    read_spef -corner $corner $spef
  }
}

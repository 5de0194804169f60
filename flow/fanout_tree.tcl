# Placement-aware buffer trees for the reset, test and enable nets. The
# resizer repairs such a net with a chain of buffers from the driver outward,
# which put 30 buffers (15 ns) on the core reset. Here the sinks are split by
# recursive bisection into compact groups, one buffer drives each group from
# its centre, and the groups' buffers are grouped again until the driver
# sees few enough loads.

proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

proc build_fanout_tree {net_name limit leaf_master trunk_master} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "fanout tree: net $net_name not found"
  }
  if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getIoType] ne "INPUT"} {
    error "fanout tree: $net_name drives a port"
  }

  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend sinks [list $iterm $x $y]
    }
  }

  set level 0
  set buffers 0
  while {[llength $sinks] > $limit} {
    set master [$db findMaster [expr {$level == 0 ? $leaf_master : $trunk_master}]]
    set next {}
    set group_index 0
    foreach group [split_sinks $sinks $limit] {
      set name ${net_name}_tree${level}_$group_index
      regsub -all {[\[\]\\/$.]} $name _ name
      set group_net [odb::dbNet_create $block ${name}_net]
      set buffer [odb::dbInst_create $block $master $name]
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $group_net
        incr sum_x $x
        incr sum_y $y
      }
      set count [llength $group]
      set x [expr {$sum_x / $count - [$master getWidth] / 2}]
      set y [expr {$sum_y / $count - [$master getHeight] / 2}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $group_net
      set input [$buffer findITerm A]
      $input connect $net
      lappend next [list $input [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      incr group_index
      incr buffers
    }
    set sinks $next
    incr level
  }
  return [list $level $buffers]
}

# high-fanout nets
# Every signal net with more loads than the limit gets a tree, except clock
# nets, which are left to the clock tree stage.
proc build_fanout_trees {limit leaf_master trunk_master} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads 0
    set clock 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          set clock 1
        }
      }
    }
    if {$loads > $limit && !$clock} {
      lappend nets [list [$net getName] $loads]
    }
  }
  foreach entry $nets {
    lassign $entry name loads
    lassign [build_fanout_tree $name $limit $leaf_master $trunk_master] levels buffers
    puts [format "fanout tree: %-40s %6d loads, %4d buffers in %d levels" $name $loads $buffers $levels]
  }
}

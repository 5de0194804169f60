# Clock insertion delay and skew per domain, for one mode and one corner.
#   ODB=build/flow/anc/cts.odb MODE=func CORNER=slow openroad -no_init -exit scripts/clock_report.tcl
# Insertion is the propagated arrival of each register's active clock edge,
# measured from the block's clock pin through the OCC, the root gate and the
# tree. A domain is the tree behind one OCC, and in func and capture clk_cfg
# is a domain of its own. The script exits 1 when a domain misses a limit or
# when anything it needs is missing.

source [file join [file dirname [info script]] .. flow load.tcl]

foreach name {ODB MODE CORNER} {
  if {![info exists ::env($name)]} {
    puts "clock_report: $name is not set"
    exit 1
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  puts "clock_report: CORNER must be slow or fast"
  exit 1
}

read_views [list $corner]
read_db $::env(ODB)
source $platform_dir/setRC.tcl
set_wire_rc -clock -h_resistance $trunk_resistance -h_capacitance $trunk_h_capacitance \
  -v_resistance $trunk_resistance -v_capacitance $trunk_v_capacitance
set ::clock_tree_built 1
read_mode $mode
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# tree of a clock pin: walk back through buffers and gates to an OCC output
set occ_outputs [dict create \
  u_clkrst/u_fir_occ/u_clock_or/u_or fir \
  u_clkrst/u_core_occ/u_clock_or/u_or core]
set tree_of_net [dict create]

proc tree_of {net} {
  global occ_outputs tree_of_net
  set name [$net getName]
  if {[dict exists $tree_of_net $name]} {
    return [dict get $tree_of_net $name]
  }
  set tree none
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $occ_outputs [$inst getName]]} {
      set tree [dict get $occ_outputs [$inst getName]]
      break
    }
    foreach input {CLK A A1 A0} {
      set pin [$inst findITerm $input]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        set tree [tree_of [$pin getNet]]
        break
      }
    }
  }
  dict set tree_of_net $name $tree
  return $tree
}

# arrival of the active edge, late side
proc latency {pin} {
  set edge [expr {[regexp {_N$} [get_name $pin]] ? "fall" : "rise"}]
  set vertex [lindex [$pin vertices] 0]
  set worst ""
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} {
      continue
    }
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
    if {$worst eq "" || $time > [lindex $worst 1]} {
      set worst [list $clock $time]
    }
  }
  $paths finish
  return $worst
}

set block [ord::get_db_block]
set groups [dict create]
set macros [dict create]
set lost {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[$iterm getNet] eq "NULL"} {
    continue
  }
  set found [latency $pin]
  if {$found eq ""} {
    lappend lost [get_full_name $pin]
    continue
  }
  lassign $found clock time
  set tree [tree_of [$iterm getNet]]
  set domain [expr {$clock eq "clk_cfg" ? "cfg" : $tree}]
  if {[[$inst getMaster] isBlock]} {
    dict lappend macros $domain [list $time [get_full_name $pin]]
  } else {
    dict lappend groups $domain [list $time [get_full_name $pin]]
  }
}

set failed 0
if {[llength $lost]} {
  puts "clock_report: [llength $lost] register clock pins have no propagated clock, [lrange $lost 0 4]"
  set failed 1
}
if {![dict size $groups]} {
  puts "clock_report: no register has a propagated clock"
  set failed 1
}

set corner_name [dict get {slow ss_100C_1v60 fast ff_n40C_1v95} $corner]
puts [format "%-8s %-14s %-6s %9s %9s %9s %9s  %s" mode corner domain registers min_ns max_ns skew_ns verdict]
dict for {domain entries} $groups {
  set sorted [lsort -real -index 0 $entries]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set skew [expr {[lindex $high 0] - [lindex $low 0]}]
  set verdict pass
  if {$domain eq "none"} {
    set verdict "fail (not behind an OCC)"
  } elseif {[lindex $high 0] > $insertion_limit * 1e-9} {
    set verdict "fail (insertion over $insertion_limit ns)"
  } elseif {$skew > $skew_limit * 1e-9} {
    set verdict "fail (skew over $skew_limit ns)"
  }
  if {$verdict ne "pass"} {
    set failed 1
  }
  puts [format "%-8s %-14s %-6s %9d %9.3f %9.3f %9.3f  %s" $mode $corner_name $domain [llength $entries] \
    [expr {[lindex $low 0] * 1e9}] [expr {[lindex $high 0] * 1e9}] [expr {$skew * 1e9}] $verdict]
  puts "         earliest [lindex $low 1], latest [lindex $high 1]"
}
dict for {domain entries} $macros {
  set sorted [lsort -real -index 0 $entries]
  puts [format "%-8s %-14s %-6s %9d %9.3f %9.3f %9s  sram clock pins, not judged" $mode $corner_name $domain \
    [llength $entries] [expr {[lindex $sorted 0 0] * 1e9}] [expr {[lindex $sorted end 0] * 1e9}] -]
}

if {$failed} {
  puts "clock_report: FAIL"
  exit 1
}
puts "clock_report: PASS"

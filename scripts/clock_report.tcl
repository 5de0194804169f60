# Clock insertion delay and skew per domain, for one mode and one corner.
#   ODB=build/flow/anc/cts.odb MODE=func CORNER=slow openroad -no_init -exit scripts/clock_report.tcl
# On a routed database, SPEF names the corner's extracted parasitics.
# Insertion is the propagated arrival of each register's active clock edge,
# measured from the block's clock pin through the OCC, the root gate and the
# tree. A domain is the tree behind one OCC, and in func and capture clk_cfg
# is a domain of its own. The always-on registers of each domain form a
# group of their own. The cfg_clk edge at its pin is held to the mean
# arrival at the AXI4-Lite port registers. The script exits 1 when a domain
# or cfg_clk misses a limit or when anything it needs is missing.

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow clock_tree.tcl]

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

# a routed database gives SPEF, the corner's extracted parasitics
open_clocked clock_report [list $corner] $mode trunk
sta::worst_slack_cmd max

# tree of a clock pin: walk back through buffers and gates to an OCC output
# The OCC pulse-control registers sit on the OCC's own gate, ahead of its
# output, and form a group of their own.
set occ_outputs [dict create \
  u_clkrst/u_fir_occ/u_clock_or/u_or fir \
  u_clkrst/u_core_occ/u_clock_or/u_or core \
  u_clkrst/u_fir_occ/u_root_or/u_or fir \
  u_clkrst/u_core_occ/u_root_or/u_or core \
  u_clkrst/u_fir_occ/u_occ_gate/u_icg fir_occ \
  u_clkrst/u_core_occ/u_occ_gate/u_icg core_occ]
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

# The always-on registers hang on the OCC output or on clk_cfg ahead of its
# gates, through repeaters only. They are not balanced to the trees, so they
# form groups of their own, judged for insertion and not for skew.
proc always_on_register {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[regexp {^u_clkrst/(u_\w+_occ/u_clock_or/u_or|u_cfg_gate/u_icg)$} [$inst getName]]} {
      return 1
    }
    if {![regexp {__(clk)?(buf|inv|dlybuf4s50)_} [[$inst getMaster] getName]]} {
      return 0
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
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
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[$iterm getNet] eq "NULL"} {
    lappend lost [get_full_name $pin]
    continue
  }
  set found [latency $pin]
  if {$found eq ""} {
    # test_mode low closes the OCC gate, so in func its registers hold still
    if {$mode eq "func" && [tree_of [$iterm getNet]] in {core_occ fir_occ}} {
      lappend unclocked [get_full_name $pin]
    } else {
      lappend lost [get_full_name $pin]
    }
    continue
  }
  lassign $found clock time
  set tree [tree_of [$iterm getNet]]
  set domain [expr {$clock eq "clk_cfg" ? "cfg" : $tree}]
  if {$domain in {core fir cfg} && [always_on_register [$iterm getNet]]} {
    set domain ${domain}_aon
  }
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
  } elseif {[string match *_aon $domain]} {
    set verdict "pass (always-on, skew not judged)"
  } elseif {$skew > $skew_limit * 1e-9} {
    set verdict "fail (skew over $skew_limit ns)"
  }
  if {![string match pass* $verdict]} {
    set failed 1
  }
  puts [format "%-8s %-14s %-6s %9d %9.3f %9.3f %9.3f  %s" $mode $corner_name $domain [llength $entries] \
    [expr {[lindex $low 0] * 1e9}] [expr {[lindex $high 0] * 1e9}] [expr {$skew * 1e9}] $verdict]
  puts "         earliest [lindex $low 1], latest [lindex $high 1]"
}
if {[llength $unclocked]} {
  puts [format "%-8s %-14s %-6s %9d %9s %9s %9s  not clocked in this mode (OCC pulse control)" $mode $corner_name occ \
    [llength $unclocked] - - -]
}
dict for {domain entries} $macros {
  set sorted [lsort -real -index 0 $entries]
  puts [format "%-8s %-14s %-6s %9d %9.3f %9.3f %9s  sram clock pins, not judged" $mode $corner_name $domain \
    [llength $entries] [expr {[lindex $sorted 0 0] * 1e9}] [expr {[lindex $sorted end 0] * 1e9}] -]
}

# cfg_clk alignment
# The AXI4-Lite master is clocked by cfg_clk, so its edge at the pin must lie
# within the limit of the mean clock arrival at the block's AXI4-Lite port
# registers.
set alignment [cfg_clk_alignment]
if {![llength $alignment]} {
  puts "clock_report: no arrival of cfg_clk or at the AXI4-Lite port registers"
  set failed 1
} else {
  lassign $alignment forwarded mean count clock
  set difference [expr {$forwarded - $mean}]
  set verdict pass
  if {abs($difference) > $cfg_clk_alignment_limit} {
    set verdict "fail (over $cfg_clk_alignment_limit ns)"
    set failed 1
  }
  puts [format "%-8s %-14s cfg_clk pin %.3f ns, mean of %d AXI4-Lite port registers (%s) %.3f ns, difference %+.3f ns  %s" \
    $mode $corner_name $forwarded $count $clock $mean $difference $verdict]
}

if {$failed} {
  puts "clock_report: FAIL"
  exit 1
}
puts "clock_report: PASS"

# Always-on clock capacitance: the clock nets that toggle in idle, from the
# clock pins through the port buffers, the OCCs' functional gates and ORs
# and the cfg gate, up to the gates that idle closes and the registers.
#   ODB=build/flow/anc/cts.odb openroad -no_init -exit scripts/always_on.tcl
# On a routed database, SPEF names the tt parasitics; a placed one is
# estimated from placement with the trunk wire. The script exits 1 when
# anything it needs is missing.

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow clock_tree.tcl]

open_clocked always_on slow func trunk

# cells that pass the clock on in idle
proc passes {inst} {
  set name [$inst getName]
  if {[regexp {^u_clkrst/(u_\w+_occ/(u_func_gate|u_clock_or)|u_cfg_gate)/} $name]} {
    return 1
  }
  set master [[$inst getMaster] getName]
  if {[regexp {dlclkp|df|dl} $master] && ![regexp {clkdlybuf|dlygate|dlymetal} $master]} {
    return 0
  }
  return [expr {[output_iterm $inst] ne "NULL"}]
}

set block [ord::get_db_block]
set scene [lindex [sta::scenes] 0]
set failed 0
set rates [dict create clk_core 84.0 clk_fir 73.728 clk_cfg 42.0]
set totals [dict create]
proc total {key} {
  global totals
  return [expr {[dict exists $totals $key] ? [dict get $totals $key] : 0}]
}
foreach port {clk_core clk_fir} {
  set seen [dict create]
  set queue [list [list [[$block findBTerm $port] getNet] $port]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net clock
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      puts "always_on: net [$net getName] not found in timing"
      set failed 1
      continue
    }
    dict incr totals "$clock nets"
    dict set totals "$clock total" [expr {[total "$clock total"] + [$sta_net capacitance $scene max]}]
    dict set totals "$clock wire" [expr {[total "$clock wire"] + [$sta_net wire_capacitance $scene max]}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || ![passes $inst]} {
        continue
      }
      # the cfg gate passes every other edge
      set next [expr {[string match u_clkrst/u_cfg_gate/* [$inst getName]] ? "clk_cfg" : $clock}]
      dict incr totals "$next cells"
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $next]
        }
      }
    }
  }
}

# C V^2 f at 1.8 V: the wires' and pins' share of idle power, without the
# cells' internal power
set power 0.0
foreach clock {clk_core clk_fir clk_cfg} {
  set total [total "$clock total"]
  set wire [total "$clock wire"]
  set watts [expr {$total * 1.8 * 1.8 * [dict get $rates $clock] * 1e6}]
  set power [expr {$power + $watts}]
  puts [format "always-on %-8s %6.2f MHz %3d nets %3d cells  %6.1f fF (wire %6.1f fF)  %5.1f uW" $clock [dict get $rates $clock] \
    [total "$clock nets"] [total "$clock cells"] [expr {$total * 1e15}] [expr {$wire * 1e15}] [expr {$watts * 1e6}]]
}
puts [format "always-on total %5.1f uW switching" [expr {$power * 1e6}]]
exit $failed

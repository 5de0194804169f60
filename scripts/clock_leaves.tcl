# Clock leaves of a database, for reading the clock tree: one line for each
# net that drives register clock pins, with its driver, the driver's cell,
# the count of register pins, the reach (um, Manhattan, from the driver to
# its furthest sink), the sinks' span (um, half perimeter), the worst slew
# at those pins and the slew at the driver's first input (ps), func mode.
# A measurement for the runs records, not a check: sign-off's clocks check
# judges the clock-pin slew.
#
#   ODB=build/flow/anc/groute.odb CORNER=typical OUT=leaves.txt \
#     [SPEF=...] openroad -no_init -exit scripts/clock_leaves.tcl
#
# CORNER is slow, typical or fast. Without SPEF the parasitics are estimated
# from placement with the platform's wire settings. The SRAMs have a
# typical view only, which every corner reads.
source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow clock_tree.tcl]

set corner $::env(CORNER)
if {$corner eq "typical"} {
  set ::typical_libs [concat [list [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd lib \
    sky130_fd_sc_hd__tt_025C_1v80.lib]] [lrange $::slow_libs 1 end]]
} elseif {$corner ni {slow fast}} {
  puts "clock_leaves: CORNER must be slow, typical or fast"
  exit 1
}
open_clocked clock_leaves [list $corner] func platform
sta::worst_slack_cmd max

proc pin_slew {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

set worst [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set name [[$iterm getNet] getName]
  set slew [pin_slew $pin]
  if {![dict exists $worst $name] || $slew > [dict get $worst $name]} {
    dict set worst $name $slew
  }
}
if {![dict size $worst]} {
  puts "clock_leaves: no register clock pin"
  exit 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(OUT) w]
dict for {name slew} $worst {
  set net [$block findNet $name]
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    puts "clock_leaves: $name has no driver"
    exit 1
  }
  lassign [pin_point $driver] dx dy
  set reach 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lassign [pin_point $iterm] x y
      lappend sinks [list $iterm $x $y]
      set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
    }
  }
  set inst [$driver getInst]
  set input [get_pins "[$inst getName]/[[[input_iterm $inst] getMTerm] getName]"]
  puts $file [format "%s %s %d %d %d %.1f %.1f" [$inst getName] [[$inst getMaster] getName] [llength $sinks] \
    [expr {$reach / $dbu}] [expr {[group_span $sinks] / $dbu}] [expr {$slew * 1000}] [expr {[pin_slew $input] * 1000}]]
}
close $file
puts "clock_leaves: [dict size $worst] nets written to $::env(OUT)"

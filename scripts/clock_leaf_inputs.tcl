# Slow clock leaves with their inputs and parents, for reading the clock
# tree (runs record 21): one line for each net that drives a register clock
# pin over MIN ps, with the leaf driver, its cell, its register count, its
# reach (um, Manhattan, from the driver to its furthest sink), the slew at
# its input and at its output and the worst at its registers (ps), then
# one line for each of up to three drivers above it, with their load count
# and reach. A measurement for the runs records, not a check: sign-off's
# clocks check judges the clock-pin slew.
#
#   ODB=build/flow/anc/final.odb SPEF=<tt extraction> CORNER=typical \
#     MIN=140 OUT=leaves.txt openroad -no_init -exit scripts/clock_leaf_inputs.tcl
#
# CORNER is slow, typical or fast, as in scripts/clock_leaves.tcl. Without
# SPEF the parasitics are estimated from placement.
source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow clock_tree.tcl]

foreach var {ODB CORNER MIN OUT} {
  if {![info exists ::env($var)]} {
    puts "clock_leaf_inputs: $var is not set"
    exit 1
  }
}
set corner $::env(CORNER)
if {$corner eq "typical"} {
  set ::typical_libs [concat [list [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd lib \
    sky130_fd_sc_hd__tt_025C_1v80.lib]] [lrange $::slow_libs 1 end]]
} elseif {$corner ni {slow fast}} {
  puts "clock_leaf_inputs: CORNER must be slow, typical or fast"
  exit 1
}
open_clocked clock_leaf_inputs [list $corner] func platform
sta::worst_slack_cmd max
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc slew_ps {pin} {
  return [expr {1000 * max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
# load count and reach (um) of the net that a driver drives
proc driver_reach {driver} {
  global dbu
  lassign [pin_point $driver] dx dy
  set reach 0
  set count 0
  foreach iterm [[$driver getNet] getITerms] {
    if {$iterm ne $driver} {
      incr count
      lassign [pin_point $iterm] x y
      set reach [expr {max($reach, abs($x - $dx) + abs($y - $dy))}]
    }
  }
  return [list $count [expr {$reach / $dbu}]]
}

set worst [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set name [[$iterm getNet] getName]
  set slew [slew_ps $pin]
  if {![dict exists $worst $name] || $slew > [dict get $worst $name]} {
    dict set worst $name $slew
  }
}
if {![dict size $worst]} {
  puts "clock_leaf_inputs: no register clock pin"
  exit 1
}
set file [open $::env(OUT) w]
set listed 0
dict for {name slew} $worst {
  if {$slew <= $::env(MIN)} {
    continue
  }
  set driver [net_driver [$block findNet $name]]
  if {$driver eq "NULL"} {
    puts "clock_leaf_inputs: $name has no driver"
    exit 1
  }
  set inst [$driver getInst]
  set input [input_iterm $inst]
  lassign [driver_reach $driver] count reach
  set in_slew [expr {$input eq "NULL" ? 0.0 : [slew_ps [iterm_pin $input]]}]
  puts $file [format "leaf %s %s regs=%d reach=%d input=%.0f output=%.0f worst=%.1f" [$inst getName] \
    [[$inst getMaster] getName] $count $reach $in_slew [slew_ps [iterm_pin $driver]] $slew]
  incr listed
  for {set level 1} {$level <= 3 && $input ne "NULL"} {incr level} {
    set driver [net_driver [$input getNet]]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [input_iterm $inst]
    lassign [driver_reach $driver] count reach
    puts $file [format "  above %d: %s %s loads=%d reach=%d" $level [$inst getName] \
      [[$inst getMaster] getName] $count $reach]
  }
}
close $file
puts "clock_leaf_inputs: $listed leaves over $::env(MIN) ps written to $::env(OUT)"

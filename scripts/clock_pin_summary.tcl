# Register clock-pin slew of a database at one corner, counted: pins over
# 100, 120 and 150 ps, the leaves that drive the pins over 150 ps, and the
# worst pin, func mode, SRAM clock pins left out as sign-off leaves them
# out. A measurement for the runs records (record 23), not a check:
# sign-off's clocks check judges the clock-pin slew.
#
#   ODB=build/flow/anc/cts.odb CORNER=typical [SPEF=...] \
#     openroad -no_init -exit -threads 1 scripts/clock_pin_summary.tcl
#
# CORNER is slow, typical or fast. Without SPEF the parasitics are
# estimated from placement with the platform's wire settings, which read
# routed clock leaves faster than their extraction (runs record 21).
source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow clock_tree.tcl]

if {![info exists ::env(CORNER)]} {
  puts "clock_pin_summary: CORNER is not set"
  exit 1
}
set corner $::env(CORNER)
if {$corner eq "typical"} {
  set ::typical_libs [concat [list [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd lib \
    sky130_fd_sc_hd__tt_025C_1v80.lib]] [lrange $::slow_libs 1 end]]
} elseif {$corner ni {slow fast}} {
  puts "clock_pin_summary: CORNER must be slow, typical or fast"
  exit 1
}
open_clocked clock_pin_summary [list $corner] func platform
sta::worst_slack_cmd max
set pins 0
set over [dict create 100 0 120 0 150 0]
set leaves [dict create]
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set slew [expr {1000 * max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  incr pins
  foreach limit {100 120 150} {
    if {$slew > $limit} {
      dict incr over $limit
    }
  }
  if {$slew > 150} {
    dict set leaves [[[net_driver [$iterm getNet]] getInst] getName] 1
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
if {!$pins} {
  puts "clock_pin_summary: no register clock pin"
  exit 1
}
puts [format "clock_pin_summary %s: %d pins; over 100 ps %d, over 120 ps %d, over 150 ps %d on %d leaves; worst %.1f ps at %s" \
  $corner $pins [dict get $over 100] [dict get $over 120] [dict get $over 150] [dict size $leaves] $worst $worst_pin]

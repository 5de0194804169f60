# Probe of the route ECO's buffer pairs (pair_parents in flow/route.tcl,
# runs record 22): register clock pins over 150 ps at one corner, on a
# routed database with its extraction, before and after the parents of the
# leaves over MIN ps are rebuilt as buffer pairs. The rebuilt cells keep
# their nets and so their extracted wires; the SPEF is read again with the
# new cells' names and output pins (flow/spef_pin_rename.py). Nothing is
# saved, no leaf is split, and pins move by less than a cell's width, which
# the SPEF does not see. A measurement for the runs records, not a check: sign-off's
# clocks check judges the clock-pin slew.
#
#   ODB=build/flow/anc/final.odb SPEF=<tt extraction> CORNER=typical MIN=140 \
#     WORK=/tmp/pairs openroad -no_init -exit -threads 1 scripts/clock_pair_probe.tcl
#
# with the flow's library variables set (flow/config.mk). The procedures
# are read from the route stage's script, the text before its first stage
# command.
source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow clock_tree.tcl]
set route_script [file join [file dirname [info script]] .. flow route.tcl]
set file [open $route_script]
set text [read $file]
close $file
set end [string first "\nopen_stage groute\n" $text]
if {$end < 0} {
  puts "clock_pair_probe: no 'open_stage groute' in $route_script"
  exit 1
}
set probe_script [info script]
info script $route_script
eval [string range $text 0 $end]
info script $probe_script
foreach proc_name {pair_parents rebuild_repeater pairable_parent} {
  if {[info procs $proc_name] eq ""} {
    puts "clock_pair_probe: $route_script defines no $proc_name"
    exit 1
  }
}
foreach var {ODB SPEF CORNER MIN WORK} {
  if {![info exists ::env($var)]} {
    puts "clock_pair_probe: $var is not set"
    exit 1
  }
}
set corner $::env(CORNER)
if {$corner eq "typical"} {
  set ::typical_libs [concat [list [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd lib \
    sky130_fd_sc_hd__tt_025C_1v80.lib]] [lrange $::slow_libs 1 end]]
} elseif {$corner ni {slow fast}} {
  puts "clock_pair_probe: CORNER must be slow, typical or fast"
  exit 1
}
open_clocked clock_pair_probe [list $corner] func platform
sta::worst_slack_cmd max
set block [ord::get_db_block]
init_repeater_count

proc slew_ps {pin} {
  return [expr {1000 * max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
proc survey {label} {
  set count 0
  set worst 0
  set where ""
  foreach pin [all_registers -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set slew [slew_ps $pin]
    if {$slew > 150} {
      incr count
    }
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  puts [format "clock_pair_probe: %s: %d register clock pins over 150 ps, worst %.1f ps at %s" \
    $label $count $worst $where]
}

survey before
set leaves [slow_clock_leaves [expr {$::env(MIN) / 1000.0}]]
lassign [pair_parents $leaves] nets unpaired paired renames
puts "clock_pair_probe: [dict size $leaves] leaves over $::env(MIN) ps, [llength $paired] parents paired, [dict size $unpaired] leaves with a parent that cannot be paired"
if {![llength $paired]} {
  puts "clock_pair_probe: no parent paired"
  exit 1
}
file mkdir $::env(WORK)
set list [file join $::env(WORK) renames.txt]
set file [open $list w]
foreach pair $renames {
  puts $file [join $pair]
}
close $file
set renamed [file join $::env(WORK) renamed.spef]
puts [exec python3 [file join [file dirname [info script]] .. flow spef_pin_rename.py] $::env(SPEF) $list $renamed]
read_spef $renamed
survey after
report_parasitic_annotation

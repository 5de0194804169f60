source [file join [file dirname [info script]] load.tcl]

# slack per path group, one mode, slow corner for setup and fast for hold
set mode $::env(MODE)
open_stage $::env(STAGE)
if {$::env(STAGE) ni {floorplan pdn global place}} {
  set ::clock_tree_built 1
}
read_mode $mode
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

foreach {delay corner} {max slow min fast} {
  foreach group [sta::path_group_names] {
    set ends [find_timing_paths -path_group $group -path_delay $delay -corner $corner \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]
    if {![llength $ends]} {
      continue
    }
    set worst ""
    set total 0.0
    foreach end $ends {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    puts [format "%-5s %-4s %-5s %-14s endpoints %6d  wns %8.3f  tns %10.3f" \
      $mode $delay $corner $group [llength $ends] $worst $total]
  }
}
report_checks -path_delay max -corner slow -group_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 1 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 3

# The ten clk_core registers with the latest clock arrival at ss, and the
# clock path of the latest, func mode, with the flow's trunk wire estimate
# or a SPEF. A measurement for the runs records (record 23), not a check:
# the own insertion check is scripts/clock_report.tcl.
#
#   ODB=build/flow/anc/cts.odb [SPEF=...] \
#     openroad -no_init -exit -threads 1 scripts/clock_latest.tcl
source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow clock_tree.tcl]

open_clocked clock_latest slow func trunk
sta::worst_slack_cmd max
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set found [clock_arrival [sta::sta_to_db_pin $pin] {clk_core}]
  if {[llength $found] >= 2} {
    lappend arrivals [list [lindex $found 1] [get_full_name $pin]]
  }
}
if {![llength $arrivals]} {
  puts "clock_latest: no clk_core register"
  exit 1
}
set arrivals [lsort -real -decreasing -index 0 $arrivals]
puts "clock_latest: latest clk_core registers at ss (ns)"
foreach entry [lrange $arrivals 0 9] {
  puts [format "  %.3f %s" {*}$entry]
}
set latest [lindex $arrivals 0 1]
if {[regsub {/CLK$} $latest {} inst]} {
  report_checks -to [get_pins $inst/D] -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
}

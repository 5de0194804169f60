# Probe of the clock-leaf mend (scripts/clock_slew.tcl, runs record 21):
# register clock pins over a few limits at ss on placement estimates, before
# and after the mend of every leaf over LIMIT and its parent, with the moved
# and new cells legalized. Nothing is saved. A measurement for the runs
# records, not a check: sign-off's clocks check judges the clock-pin slew,
# and placement estimates read slower routed clock leaves faster than their
# extraction (run40's routed database: worst 0.330 ns estimated against
# 0.547 ns extracted at ss).
#
#   ODB=build/flow/anc/routed.odb [LIMIT=0.13] \
#     openroad -no_init -exit -threads 2 scripts/clock_slew_probe.tcl
#
# with the flow's library variables set (flow/config.mk).
source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow clock_tree.tcl]
source [file join [file dirname [info script]] clock_slew.tcl]

set limit 0.13
if {[info exists ::env(LIMIT)]} {
  set limit $::env(LIMIT)
}
open_clocked clock_slew_probe {slow fast} flow platform
set_dont_use {*probe* *lpflow*}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_leaf_span 250
set clock_parent_loads 4
init_repeater_count
set_cell_padding

puts "clock_slew_probe: before the mend"
foreach level {0.20 0.17 0.15 0.13} {
  clock_slew_plan $level
}
set plan [clock_slew_plan $limit]
clock_slew_mend $plan
detailed_placement
estimate_parasitics -placement
puts "clock_slew_probe: after the mend of the leaves over $limit ns"
foreach level {0.20 0.17 0.15 0.13} {
  clock_slew_plan $level
}

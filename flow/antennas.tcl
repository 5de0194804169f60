source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reroute.tcl]
source [file join [file dirname [info script]] extract.tcl]

# Antenna repair on the detailed-routed database. The routed database is
# saved before its extraction: OpenRCX reorders each net's wires as it
# extracts, and a database saved after it carried 2,038 met3 shapes under
# the minimum area into sign-off's routing check (runs record 09); in a new
# session the router also read such wires as off orthogonal (DRT-1010, runs
# record 12). The extraction at both corners, the kit's maximum rules at ss
# and minimum rules at ff, is written beside it for the ECO stage.

open_stage drouted
set ::clock_tree_built 1
read_mode flow
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*probe* *lpflow*}
set_dont_use {sky130_fd_sc_hd__*df*_2 sky130_fd_sc_hd__*df*_4}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# The trunks' double-width rule has served once they are routed. The
# antenna repair's incremental global routing dropped it from a congested
# trunk (GRT-0273, clock_repeater_2136_net) and then stopped with GRT-0183
# (heap underflow in 3D maze routing) on a signal net, after 621 diodes on
# 88 nets, an hour and a half into the stage (commit 8e00762, runs record
# 10). Nets that the later rounds route again take the default rule.
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "route: double-width rule taken off $ruled routed trunk nets"

repair_routed_antennas
save_stage routed

extract_both routed
report_route "routed, extracted"

# Probe of the detailed router's refusal of congested route guides
# (DRT-0352), on a routed database of the route stage (runs, record 16).
# One two-pin signal net loses its wires and has its guides written again
# marked congested, as the global router writes them when its grid is over
# capacity and congestion is not allowed. Then:
#   PROBE=allow   turns the global router's allow-congestion setting on and
#                 runs detailed routing: it still stops with DRT-0352, so
#                 the setting does not clear marks already written;
#   PROBE=unmark  runs route_again (flow/reroute.tcl), which must write the
#                 marked guides again unmarked and get past the guides into
#                 track assignment.
# Usage: FLOW_BUILD=<build/flow> (with the stage's routed.odb) and the
# flow's library variables set, then
#   PROBE=allow|unmark openroad -no_init -exit -threads 1 scripts/probe_congested_guides.tcl
# The run is long (pin access of the whole block, twice for unmark); it is
# stopped by hand once track assignment starts.
source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow reroute.tcl]
open_stage routed
set stage_dir [pwd]
set block [ord::get_db_block]
set target NULL
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} continue
  if {[$net getWire] eq "NULL" || [llength [$net getGuides]] < 2} continue
  set target $net
  break
}
if {$target eq "NULL"} {
  error "probe: no routed two-pin net with guides"
}
set specs [lmap g [$target getGuides] {list [$g getLayer] [$g getViaLayer] [$g getBox]}]
odb::dbWire_destroy [$target getWire]
foreach g [$target getGuides] {
  odb::dbGuide_destroy $g
}
foreach spec $specs {
  lassign $spec layer via box
  odb::dbGuide_create $target $layer $via $box 1
}
puts "probe: [$target getName], guides marked congested: [lmap g [$target getGuides] {$g isCongested}]"
switch -- $::env(PROBE) {
  allow {
    grt::set_allow_congestion 1
    set failed [catch {detailed_route -output_drc probe_drc.rpt -droute_end_iter 4 -verbose 1} message]
    puts "probe: allow, detailed_route failed=$failed $message"
  }
  unmark {
    puts "probe: route_again"
    set failed [catch {route_again} message]
    puts "probe: unmark, route_again failed=$failed $message"
  }
  default {
    error "probe: PROBE is allow or unmark, not $::env(PROBE)"
  }
}

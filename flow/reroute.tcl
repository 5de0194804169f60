# Detailed routing on a routed database can stop on a pin without an access
# point (DRT-1231) on a net it did not touch; that net's wires are taken off
# and the routing run again, up to ten times.
proc route_again {} {
  global stage_dir
  set block [ord::get_db_block]
  for {set try 1} {$try <= 10} {incr try} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc [file join $stage_dir reroute_drc.rpt] \
      -droute_end_iter 64 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {Pin (\S+) does not have access point} $output -> pin]} {
      error $message
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "reroute: no net at $pin ($message)"
    }
    set net [$iterm getNet]
    puts "reroute: $pin has no access point; wires of [$net getName] taken off (try $try)"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  error "reroute: detailed routing failed ten times"
}


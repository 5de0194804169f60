source [file join [file dirname [info script]] load.tcl]

# One mode per session: its constraints must name only existing objects, and
# every endpoint, register clock pin and loop must be covered. A register held
# in reset by the mode's case analysis (the OCC control in func) has no
# timing to check, and a forwarded clock's output port is a clock source, so
# neither is counted.
set mode $::env(MODE)
open_stage $::env(STAGE) {slow}
read_mode $mode

utl::redirectStringBegin
check_setup -verbose -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
set report [utl::redirectStringEnd]

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}

set section ""
set problems {}
set held 0
set bounded 0
foreach line [split $report "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> text]} {
    set section $text
    continue
  }
  if {![regexp {^\s+(\S.*)$} $line -> item]} {
    continue
  }
  if {[string match "*unconstrained endpoint*" $section] && $item in $clock_sources} {
    continue
  }
  if {[string match "*unconstrained endpoint*" $section]} {
    set inst [file dirname $item]
    set reset_held 0
    foreach pin {RESET_B SET_B} {
      set found [get_pins -quiet $inst/$pin]
      if {[llength $found] && [sta::pin_sim_logic_value $found] eq "0"} {
        set reset_held 1
      }
    }
    if {$reset_held} {
      incr held
      continue
    }
    # an endpoint reached only from ports that a set_max_delay bounds is
    # timed by that bound, which check_setup does not count
    set pins [get_pins -quiet $item]
    if {[llength $pins] && [llength [find_timing_paths -to $pins -path_delay max]]} {
      incr bounded
      continue
    }
  }
  lappend problems "$section $item"
}

puts "$mode: $held endpoints of registers held in reset, $bounded timed by a maximum delay alone"
if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  error "$mode: [llength $problems] unconstrained endpoints, unclocked registers, loops or stray generated clocks"
}
puts "$mode: constraints clean"

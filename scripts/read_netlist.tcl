set corner $::env(CORNER)
set views $::env(VIEWS)
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL  $message"
}

# A warning or an error while reading a view fails it.
proc read_checked {args} {
  sta::redirect_string_begin
  set failed [catch {{*}$args} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    fail "[lindex $args end]: $message"
  }
  foreach line [split $output \n] {
    if {[regexp -nocase {^(warning|error)} $line]} {
      fail "[lindex $args end]: $line"
    }
  }
}

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_checked read_verilog [file join $views anc.v]
read_checked link_design anc
read_checked read_spef [file join $views anc_$corner.spef]

# parasitics
# Every driver with a load has its extracted parasitics. The drivers without
# one are unread inputs and unused outputs, which have no wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "no annotation report"
}
if {$partial} {
  fail "$partial partially annotated drivers"
}
set unloaded 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    sta::redirect_string_begin
    set net [get_nets -quiet -of_objects $pin]
    sta::redirect_string_end
    set loads [expr {$net in {"" NULL} ? 0 : [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  } else {
    set net [get_nets -quiet $name]
    set loads [expr {$net eq "" ? 0 : [llength [get_pins -of_objects $net]]}]
  }
  if {$loads} {
    fail "$name drives $loads pins without parasitics"
  } else {
    incr unloaded
  }
}
puts "parasitics at $corner: $unannotated drivers without parasitics, $unloaded of them without a load"

# constraints
# The func constraints are timed. The other modes are read into modes of
# their own, which this reader checks for names but does not time.
set ::corner $corner
read_checked read_sdc [file join $views sdc anc_func.sdc]
puts "func at $corner: worst setup slack [format %.3f [worst_slack -max]] ns, worst hold slack [format %.3f [worst_slack -min]] ns"
foreach mode {shift capture} {
  read_checked read_sdc -mode $mode [file join $views sdc anc_$mode.sdc]
}

if {$failures} {
  puts "read-back netlist at $corner: FAIL, $failures failures (netlist, parasitics, constraints of three modes)"
  exit 1
}
puts "read-back netlist at $corner: PASS (netlist, parasitics, constraints of three modes)"

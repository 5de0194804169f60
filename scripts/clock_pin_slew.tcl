# Slew at every register clock pin of a routed database at one corner, with
# the leaf that drives it (runs, record 16). One corner a session, since
# each pin's slew property reads the worst over the corners defined.
# Usage, with the flow's library variables set (flow/config.mk):
#   ODB=<final.odb> SPEF=<anc_CORNER.spef> CORNER=slow|typical|fast OUT=<file> \
#     openroad -no_init -exit -threads 1 scripts/clock_pin_slew.tcl
# Each line of OUT: pin, rise and fall slew (ns), leaf driver, its master
# and the pin count of its net.
source [file join [file dirname [info script]] .. flow load.tcl]
foreach var {ODB SPEF CORNER OUT} {
  if {![info exists ::env($var)]} {
    error "clock_pin_slew: $var is not set"
  }
}
set corner $::env(CORNER)
set typical_libs [concat $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $::env(ADDITIONAL_LIBS)]
if {![info exists ${corner}_libs]} {
  error "clock_pin_slew: no corner $corner (slow, typical or fast)"
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
define_corners $corner
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $::env(ODB)
read_mode func
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set out [open $::env(OUT) w]
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  set dbpin [sta::sta_to_db_pin $pin]
  if {$dbpin eq "NULL" || ![string match *df* [[[$dbpin getInst] getMaster] getName]]} {
    continue
  }
  set net [$dbpin getNet]
  set driver "none"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [llength [$net getITerms]]"
    }
  }
  puts $out "[get_full_name $pin] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] $driver"
  incr count
}
close $out
if {$count == 0} {
  error "clock_pin_slew: no register clock pin found"
}
puts "clock_pin_slew: $count register clock pins at $corner written to $::env(OUT)"

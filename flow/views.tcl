source [file join [file dirname [info script]] load.tcl]

set views $::env(VIEWS)
file mkdir $views
open_stage final [list slow]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# abstract
# The block is obstructed from li1 up to its top signal layer across the whole
# die. met5 holds only the supply straps, which are the supply pins, so the
# top's grid joins them there and passes between them.
set abstract [file join $views anc.lef]
write_abstract_lef -bloat_occupied_layers $abstract
set file [open $abstract]
set text [read $file]
close $file
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text obstructions]} {
  error "$abstract has no obstruction section"
}
set top_level [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set units [$block getDefUnits]
set die [$block getDieArea]
set rect [format "%.3f %.3f %.3f %.3f" \
  [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
  [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
set section "\n  OBS\n"
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    append section "    LAYER [$layer getName] ;\n      RECT $rect ;\n"
  }
}
append section "  END\n"
set file [open $abstract w]
puts -nonewline $file [string replace $text {*}$obstructions $section]
close $file

# netlists
# The logical netlist leaves out the cells without a signal pin (fill, decap
# and taps). The netlist with supply pins keeps every cell, for LVS.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file join $views anc.v]
write_verilog -include_pwr_gnd [file join $views anc_pg.v]

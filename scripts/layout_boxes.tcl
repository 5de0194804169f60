# instance boxes by unit, for scripts/layout_picture.py
#   ODB=build/flow/anc/place.odb OUT=build/flow/anc/boxes.txt openroad -no_init -exit scripts/layout_boxes.tcl

source [file join [file dirname [info script]] .. flow load.tcl]

read_views {slow}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]

set die [$block getDieArea]
puts $out [format "die die %.2f %.2f %.2f %.2f" 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match *TAP* $type] || [string match *WELLTAP* $type] || [$master getName] eq $tap_cell} {
    continue
  }
  set name [$inst getName]
  if {[$master isBlock]} {
    set unit macro
  } elseif {[regexp {^u_([a-z]+)/} $name -> unit]} {
  } else {
    set unit top
  }
  set box [$inst getBBox]
  puts $out [format "%s %s %.2f %.2f %.2f %.2f" $unit [$master getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out

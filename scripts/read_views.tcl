source [file join [file dirname [info script]] .. flow load.tcl]

set views $::env(VIEWS)
set corners {slow typical fast}
set supply_layer met5
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL  $message"
}

# A warning or an error while reading a view fails it.
proc read_checked {command path} {
  utl::teeStringBegin
  set failed [catch {$command $path} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    fail "$path: $message"
  }
  foreach line [split $output \n] {
    if {[regexp {WARNING|ERROR} $line]} {
      fail "$path: $line"
    }
  }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
set tech [ord::get_db_tech]

# abstract
read_checked read_lef [file join $views anc.lef]
set master [[ord::get_db] findMaster anc]
if {$master eq "NULL"} {
  fail "anc.lef has no macro anc"
} else {
  if {[$master getType] ne "BLOCK"} {
    fail "anc.lef: class [$master getType], not BLOCK"
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set signal_pins {}
  set supply_pins {}
  set sides {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
    if {![llength $boxes]} {
      fail "anc.lef: pin $name has no shape"
      continue
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      foreach box $boxes {
        if {[[$box getTechLayer] getName] ne $supply_layer} {
          fail "anc.lef: supply pin $name has a shape on [[$box getTechLayer] getName]"
        }
      }
      dict set supply_pins $name [llength $boxes]
      continue
    }
    dict set signal_pins $name [string tolower [$mterm getIoType]]
    set side ""
    foreach box $boxes {
      if {[$box xMin] == 0} {
        set side west
      } elseif {[$box xMax] == $width} {
        set side east
      } elseif {[$box yMin] == 0} {
        set side south
      } elseif {[$box yMax] == $height} {
        set side north
      } else {
        continue
      }
      dict incr sides "$side [[$box getTechLayer] getName]"
      break
    }
    if {$side eq ""} {
      fail "anc.lef: pin $name does not reach the edge of the block"
    }
  }
  foreach key [lsort [dict keys $sides]] {
    puts "pins on the $key: [dict get $sides $key]"
  }
  dict for {name straps} $supply_pins {
    puts "supply pin $name: $straps shapes on $supply_layer"
  }
  set types [lmap mterm [$master getMTerms] {$mterm getSigType}]
  foreach type {POWER GROUND} {
    if {$type ni $types} {
      fail "anc.lef has no $type pin"
    }
  }

  # The whole block is obstructed from li1 to the top signal layer, and
  # nothing above it.
  set top_level [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
  set covered {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
      fail "anc.lef obstructs [$layer getName]"
    }
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
      lappend covered [$layer getName]
    }
  }
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level && [$layer getName] ni $covered} {
      fail "anc.lef does not obstruct all of [$layer getName]"
    }
  }
  puts "obstructions over the whole block: $covered"
}

# timing models
# Each model has the abstract's pins with their directions. The clock
# insertion falls from slow to fast, which a model written with the slow
# corner loaded in its session would not show.
set insertion {}
foreach corner $corners {
  set path [file join $views anc_$corner.lib]
  read_checked read_liberty $path
  set cell [get_lib_cells -quiet anc_$corner/anc]
  if {$cell eq ""} {
    fail "anc_$corner.lib has no cell anc"
    continue
  }
  set model_pins {}
  foreach port [get_lib_pins anc_$corner/anc/*] {
    if {![$port is_bus]} {
      dict set model_pins [get_name $port] [get_property $port direction]
    }
  }
  if {$master ne "NULL"} {
    dict for {name direction} $signal_pins {
      if {![dict exists $model_pins $name]} {
        fail "anc_$corner.lib has no pin $name"
      } elseif {[dict get $model_pins $name] ne $direction} {
        fail "anc_$corner.lib: $name is [dict get $model_pins $name], anc.lef has $direction"
      }
    }
    foreach name [dict keys $model_pins] {
      if {![dict exists $signal_pins $name] && ![dict exists $supply_pins $name]} {
        fail "anc_$corner.lib has pin $name, which anc.lef lacks"
      }
    }
  }
  set timed {}
  set arcs [concat {*}[get_timing_edges -of_objects $cell]]
  foreach arc $arcs {
    foreach end [list [$arc from] [$arc to]] {
      if {$end ne "NULL"} {
        dict set timed [get_name $end] 1
      }
    }
  }
  set untimed {}
  foreach name [dict keys $model_pins] {
    if {![dict exists $timed $name]} {
      lappend untimed $name
    }
  }
  puts "anc_$corner.lib: [llength $arcs] timing arcs, [llength $untimed] pins without an arc: $untimed"

  set file [open $path]
  foreach group [split [string map [list "\n    pin(" \x01] [read $file]] \x01] {
    if {[regexp {^"(\w+)"\) \{} $group -> name]
        && [regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $group -> value]} {
      dict set insertion $name $corner $value
    }
  }
  close $file
}
set compared 0
dict for {clock values} $insertion {
  if {[dict size $values] != [llength $corners]} {
    continue
  }
  incr compared
  puts "$clock insertion in the models: $values"
  if {!([dict get $values slow] > [dict get $values typical] && [dict get $values typical] > [dict get $values fast])} {
    fail "$clock insertion does not fall from slow to fast: $values"
  }
}
if {!$compared} {
  fail "no clock has an insertion in every model"
}

# netlist with supply pins
# Every cell is linked against the cells' LEF. Only the cells without a
# signal pin (fill and taps) may lack a Liberty cell, and every supply pin is
# on a net.
foreach lib $slow_libs {
  read_liberty $lib
}
read_checked read_verilog [file join $views anc_pg.v]
utl::teeStringBegin
set failed [catch {link_design anc} message]
set output [utl::teeStringEnd]
if {$failed} {
  fail "anc_pg.v does not link: $message"
}
foreach line [split $output \n] {
  if {[regexp {ORD-2011\] LEF master (\S+) has no liberty cell} $line -> name]} {
    set signals [lmap mterm [[[ord::get_db] findMaster $name] getMTerms] {
      expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}
    }]
    if {[llength $signals]} {
      fail "anc_pg.v: $line"
    }
  } elseif {[regexp {WARNING|ERROR} $line]} {
    fail "anc_pg.v: $line"
  }
}
if {!$failed} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    fail "anc_pg.v leaves $open supply pins open"
  }
  puts "anc_pg.v: [llength [[ord::get_db_block] getInsts]] instances, $open open supply pins"
}

if {$failures} {
  puts "read-back layout: FAIL, $failures failures (abstract, timing models, netlist with supply pins)"
  exit 1
}
puts "read-back layout: PASS (abstract, timing models, netlist with supply pins)"

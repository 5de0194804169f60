source [file join [file dirname [info script]] load.tcl]

open_stage pdn
read_mode flow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*probe* *lpflow*}

# scan
source [file join [file dirname [info script]] scan.tcl]

# port buffers
# buffer_ports leaves out inputs held by case analysis, so scan_en and
# test_mode get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] \
    -buffer_name input_$port -net_name ${port}_buffered
}

# clock port buffers
# buffer_ports leaves clock inputs out as well. Each buffer drives its
# OCC's three gates beside it, about 20 fF, where a clkbuf_2 takes 0.29 ns
# at ss against 0.25 ns for the clkbuf_8 that stood there before and a
# quarter of its internal energy (the clkbuf_8 drew 14 uW in idle, runs
# record 14). scan_clk gets its buffer with its repeaters in the clock
# stage.
foreach port {clk_core clk_fir} {
  set net [[$block findBTerm $port] getNet]
  insert_buffer -buffer_cell sky130_fd_sc_hd__$clock_port_buffer -net [$net getName] \
    -buffer_name input_$port -net_name ${port}_buffered
}
global_connect

# core fence
# The core domain's cells are fenced east of the domain boundary, and every
# other cell is kept west of it, for global placement only. Cells added later
# join no group, and the legalizer would push them out of a fence, so the
# fence goes once the cells stand on their sides.
source [file join [file dirname [info script]] domains.tcl]
set boundary_x [[odb::dbDoubleProperty_find $block domain_boundary] getValue]
set core [$block getCoreArea]
set fence [odb::dbRegion_create $block core_region]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence [expr {round($boundary_x * $dbu)}] [$core yMin] [$core xMax] [$core yMax]
set core_group [odb::dbGroup_create $fence core_group]
set core_cells [dict create]
foreach port [concat [get_ports axi_*] [get_ports irq] [get_ports cfg_clk] [get_ports rst_core_n] [get_ports clk_core]] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  foreach iterm [$net getITerms] {
    dict set core_cells [[$iterm getInst] getName] 1
  }
}
foreach inst [dict get [domain_registers] core] {
  dict set core_cells [$inst getName] 1
}
set fenced 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^u_(fbank|nlms|xform|regs)/} $name] || [dict exists $core_cells $name]} {
    $core_group addInst $inst
    incr fenced
  }
}
puts "core fence: $fenced cells"

# corner blockages
# Global placement leaves the die corners empty, and the blockages go after
# it: buffers may stand there later, registers never (keep_domains).
set die [$block getDieArea]
set keepout [expr {round($corner_keepout * $dbu)}]
set corner_blockages {}
foreach x [list [$die xMin] [expr {[$die xMax] - $keepout}]] {
  foreach y [list [$die yMin] [expr {[$die yMax] - $keepout}]] {
    lappend corner_blockages [odb::dbBlockage_create $block $x $y [expr {$x + $keepout}] [expr {$y + $keepout}]]
  }
}

# global placement
# Neither the timing nor the routability mode is used: both judge the design
# before the scan enable, the resets and the gated clocks have their buffer
# trees, whose thousand-pin nets then dominate the estimates. Congestion is
# judged by global routing after the tree.
global_placement -density $place_density
odb::dbGroup_destroy $core_group
odb::dbRegion_destroy $fence
foreach blockage $corner_blockages {
  odb::dbBlockage_destroy $blockage
}

# clock roots
# Each OCC, its root gate, wake synchronizer and reset synchronizers are
# moved beside their clock pin, which keeps the always-on clock wire short;
# the core side also holds the clk_cfg gate and divider. Detailed placement
# legalizes them there. (The placer's own regions made it diverge.)
set fir_side {
  u_clkrst/u_fir_occ/* u_clkrst/u_fir_wake_sync/*
  u_clkrst/u_fir_reset/* u_clkrst/u_core_reset_in_fir/*
}

proc pin_center {name} {
  global dbu
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inside_core {point} {
  global dbu root_inset
  set core [[ord::get_db_block] getCoreArea]
  set inset [expr {round($root_inset * $dbu)}]
  lassign $point x y
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  return [list $x $y]
}

# The fir OCC stands a little west of its pin, on its own side of the
# domain boundary, and the port buffers right at the pins.
proc offset {point dx} {
  global dbu
  lassign $point x y
  return [list [expr {$x + round($dx * $dbu)}] $y]
}
set roots [dict create \
  fir [offset [inside_core [pin_center clk_fir]] -$root_offset] \
  core [inside_core [pin_center clk_core]]]
set moved 0
foreach port {clk_core clk_fir} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    [$iterm getInst] setLocation {*}[inside_core [pin_center $port]]
    incr moved
  }
}

# Always-on loads outside clkrst (the sample capture gate, the capture valid
# register, the AXI4-Lite valid registers and the gates of the cfg units)
# stand beside the OCC too, so that no always-on wire leaves it. Only the
# cfg_clk port buffer stays at its pin.
# Synthesis buffered the clk_cfg net, so loads are followed through plain
# buffers.
proc move_loads {net point} {
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [string match output* [$inst getName]]} {
      continue
    }
    if {[string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          incr moved [move_loads [$output getNet] $point]
        }
      }
    }
    if {![string match u_clkrst/* [$inst getName]]} {
      $inst setLocation {*}$point
      incr moved
    }
  }
  return $moved
}
foreach {domain driver pin} {
  fir u_clkrst/u_fir_occ/u_clock_or/u_or X
  core u_clkrst/u_core_occ/u_clock_or/u_or X
  core u_clkrst/u_cfg_gate/u_icg GCLK
} {
  incr moved [move_loads [[[$block findInst $driver] findITerm $pin] getNet] [dict get $roots $domain]]
}
set clkrst_cells {}
set fir_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_clkrst/* $name]} {
    continue
  }
  lappend clkrst_cells $inst
  foreach pattern $fir_side {
    if {[string match $pattern $name]} {
      dict set fir_cells $name 1
    }
  }
}

# Glue cells whose every load stands on the fir side join it. The fir root
# gate's enable (fir_run | fir_wake) otherwise stood beside the clk_core pin,
# and its path from the fir side crossed the die and back through 2 ns of
# wire buffers (-0.14 ns at the gate at ss in run20's sign-off).
set joined 1
while {$joined} {
  set joined 0
  foreach inst $clkrst_cells {
    set name [$inst getName]
    if {[dict exists $fir_cells $name]} {
      continue
    }
    set loads 0
    set fir_loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {$load eq $iterm} {
          continue
        }
        incr loads
        if {[dict exists $fir_cells [[$load getInst] getName]]} {
          incr fir_loads
        }
      }
    }
    if {$loads && $loads == $fir_loads} {
      dict set fir_cells $name 1
      puts "clock roots: $name ([[$inst getMaster] getName]) to the fir side"
      set joined 1
    }
  }
}

foreach inst $clkrst_cells {
  set side core
  if {[dict exists $fir_cells [$inst getName]]} {
    set side fir
  }
  $inst setLocation {*}[dict get $roots $side]
  incr moved
}
puts "clock roots: $moved cells moved beside their pins"
check_supplies
save_stage global


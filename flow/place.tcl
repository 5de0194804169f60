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
global_connect

# global placement
# Neither the timing nor the routability mode is used: both judge the design
# before the scan enable, the resets and the gated clocks have their buffer
# trees, whose thousand-pin nets then dominate the estimates. Congestion is
# judged by global routing after the tree.
global_placement -density $place_density

# clock roots
# Each OCC, its root gate, wake synchronizer and reset synchronizers are
# moved beside their clock pin, which keeps the always-on clock wire short;
# the core side also holds the clk_cfg gate and divider. Detailed placement
# legalizes them there. (The placer's own regions made it diverge.)
set fir_side {
  u_clkrst/u_fir_occ/* u_clkrst/u_fir_root_gate/* u_clkrst/u_fir_wake_sync/*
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

set roots [dict create fir [inside_core [pin_center clk_fir]] core [inside_core [pin_center clk_core]]]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_clkrst/* $name]} {
    continue
  }
  set side core
  foreach pattern $fir_side {
    if {[string match $pattern $name]} {
      set side fir
    }
  }
  $inst setLocation {*}[dict get $roots $side]
  incr moved
}
puts "clock roots: $moved cells moved beside their pins"
check_supplies
save_stage global


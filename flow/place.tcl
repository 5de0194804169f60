source [file join [file dirname [info script]] load.tcl]

open_stage pdn
read_mode func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*probe* *lpflow*}

# scan
source [file join [file dirname [info script]] scan.tcl]

# clock roots
# Each OCC, its root gate, wake synchronizer and reset synchronizers stay in
# a small fence beside their clock pin, which keeps the always-on clock wire
# short. The core fence also holds the clk_cfg gate and divider.
set fir_side {
  u_clkrst/u_fir_occ/* u_clkrst/u_fir_root_gate/* u_clkrst/u_fir_wake_sync/*
  u_clkrst/u_fir_reset/* u_clkrst/u_core_reset_in_fir/*
}

proc pin_center {name} {
  global dbu
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc fence {name center} {
  global block dbu root_fence
  set core [$block getCoreArea]
  lassign $center x y
  set half [expr {$root_fence / 2.0}]
  set x1 [expr {max($x - $half, [$core xMin] / double($dbu))}]
  set y1 [expr {max($y - $half, [$core yMin] / double($dbu))}]
  set x2 [expr {min($x1 + $root_fence, [$core xMax] / double($dbu))}]
  set y2 [expr {min($y1 + $root_fence, [$core yMax] / double($dbu))}]
  set x1 [expr {$x2 - $root_fence}]
  set y1 [expr {$y2 - $root_fence}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  $region setRegionType INCLUSIVE
  return $region
}

set fir_fence [fence fir_root [pin_center clk_fir]]
set core_fence [fence core_root [pin_center clk_core]]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_clkrst/* $name]} {
    continue
  }
  set region $core_fence
  foreach pattern $fir_side {
    if {[string match $pattern $name]} {
      set region $fir_fence
    }
  }
  $region addInst $inst
}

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
check_supplies
save_stage global


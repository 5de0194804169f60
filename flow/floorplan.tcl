source [file join [file dirname [info script]] load.tcl]

read_views
read_verilog $netlist
link_design anc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# areas
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# Taps take one site in every 2 x tap_distance of each free row, which is
# charged to the cells before the core is sized.
set site_width 0.46
set row_height 2.72
set tap_share [expr {$site_width / (2.0 * $tap_distance)}]
set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]
set core_width [expr {round(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
set core_x [expr {round($die_margin / $site_width) * $site_width}]
set core_y [expr {round($die_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
puts [format "cells %.0f um2, macros %.0f um2, core %.1f x %.1f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform_dir/make_tracks.tcl

set core_left $core_x
set core_right [expr {$core_x + $core_width}]
set core_bottom $core_y
set core_top [expr {$core_y + $core_height}]
set core_middle [expr {$core_y + $core_height / 2.0}]

# macro rows
proc macro {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "macro $name not found"
  }
  return $inst
}

proc size {name} {
  set master [[macro $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# SRAM top edges 0.8 um above a multiple of 6.9 um leave their pins on the
# router's grid, so each row is lowered to the nearest such edge.
proc grid_top {top {round floor}} {
  return [expr {[tcl::mathfunc::$round [expr {($top - 0.8) / 6.9}]] * 6.9 + 0.8}]
}

lassign [size u_fir/u_tap0/u_ram] small_width small_height
lassign [size u_nlms/u_wre/u_ram] large_width large_height

set south_y [expr {[grid_top [expr {$core_bottom + $row_inset + $small_height + 6.9}]] - $small_height}]
set south_large_y [expr {[grid_top [expr {$core_bottom + $row_inset + $large_height + 6.9}]] - $large_height}]
set north_top [grid_top [expr {$core_top - $row_inset}]]
set north_y [expr {$north_top - $small_height}]
set north_large_y [expr {$north_top - $large_height}]
set band_middle [expr {(max($south_y + $small_height, $south_large_y + $large_height) + min($north_y, $north_large_y)) / 2.0}]
set middle_y [expr {[grid_top [expr {$band_middle + $small_height / 2.0}] round] - $small_height}]

# Widths, channels and strips are counted in whole sites, so every macro
# lands on the site grid with its channels at least as wide as planned.
proc on_sites {length} {
  global site_width
  return [expr {ceil($length / $site_width - 1e-6) * $site_width}]
}
set small_span [on_sites $small_width]
set large_span [on_sites $large_width]
set channel_span [on_sites $channel]
set strip_span [on_sites $edge_strip]

set west_x [expr {$core_left + $strip_span}]
set tap_next_x [expr {$west_x + $small_span + $channel_span}]
set east_end [expr {$core_right - $strip_span}]
set wim_x [expr {$east_end - $large_span}]
set wre_x [expr {$wim_x - $channel_span - $large_span}]
set spath_x [expr {$east_end - $small_span}]
set sbhist_x [expr {$tap_next_x + $small_span + $channel_span}]
set hist_x [expr {($west_x + $tap_next_x + $small_width) / 2.0 - $small_width / 2.0}]

if {$wre_x < $tap_next_x + $small_width + $channel} {
  error "the south macro row does not fit in a core $core_width um wide"
}
if {$spath_x - ($sbhist_x + $large_width) < $axi_gap} {
  error "the AXI gap is [expr {$spath_x - $sbhist_x - $large_width}] um, under $axi_gap um"
}

set macro_places [list \
  u_fir/u_tap0/u_ram    $west_x     $south_y       south fir \
  u_fir/u_tap1/u_ram    $tap_next_x $south_y       south fir \
  u_nlms/u_wre/u_ram    $wre_x      $south_large_y south core \
  u_nlms/u_wim/u_ram    $wim_x      $south_large_y south core \
  u_fir/u_tap2/u_ram    $west_x     $north_y       north fir \
  u_fir/u_tap3/u_ram    $tap_next_x $north_y       north fir \
  u_nlms/u_sbhist/u_ram $sbhist_x   $north_large_y north core \
  u_nlms/u_spath/u_ram  $spath_x    $north_y       north core \
  u_fir/u_hist/u_ram    $hist_x     $middle_y      middle fir]

if {[llength $macro_places] / 5 != [llength $macros]} {
  error "[llength $macros] macros in the netlist, [expr {[llength $macro_places] / 5}] planned"
}

# domain regions
# The fir macros fill the west and the core macros the east. The boundary
# runs midway between them, and every register of a domain is kept on its
# own side (flow/place.tcl), so that no tree reaches across the die.
set fir_east 0.0
set core_west $core_right
foreach {name x y row domain} $macro_places {
  lassign [size $name] width height
  if {$domain eq "fir"} {
    set fir_east [expr {max($fir_east, $x + $width)}]
  } else {
    set core_west [expr {min($core_west, $x)}]
  }
}
set boundary_x [expr {round(($fir_east + $core_west) / 2.0 / $site_width) * $site_width}]
puts [format "domain boundary at x = %.2f um" $boundary_x]
odb::dbDoubleProperty_create $block domain_boundary $boundary_x

set axi_gap_left [expr {$sbhist_x + $large_width}]
set axi_gap_right $spath_x

# clock roots
# clk_fir and scan_clk stand together on the south edge at the domain
# boundary, so that the fir tree starts at the same place in func and in
# shift. clk_core stays in the AXI gap, where the always-on clk_cfg net and
# the cfg_clk pin are short. Each OCC and root gate sits beside its pin.
set fir_pin_x [expr {$boundary_x - $clock_pin_spacing}]
set gap_middle [expr {($axi_gap_left + $axi_gap_right) / 2.0}]
set roots [dict create \
  fir [list $fir_pin_x $core_bottom] \
  core [list $gap_middle $core_top]]

# orientation
# The south row is upright and the north row mirrored, so read data and the
# read clock (north edge) face the central band. Of the two mirror images
# left, each macro takes the one that brings its read clock nearer its
# domain's root.
set row_orients [dict create south {R0 MY} north {MX R180} middle {R0 MY}]

proc clock_pin_offset {master orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set pin [lindex [[$master findMTerm clk1] getMPins] 0]
  set box [lindex [$pin getGeometry] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  switch $orient {
    R0 { return [list $x $y] }
    MY { return [list [expr {$width - $x}] $y] }
    MX { return [list $x [expr {$height - $y}]] }
    R180 { return [list [expr {$width - $x}] [expr {$height - $y}]] }
  }
}

foreach {name x y row domain} $macro_places {
  set inst [macro $name]
  lassign [dict get $roots $domain] root_x root_y
  set best ""
  foreach orient [dict get $row_orients $row] {
    lassign [clock_pin_offset [$inst getMaster] $orient] pin_x pin_y
    set distance [expr {abs($x + $pin_x - $root_x) + abs($y + $pin_y - $root_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $orient
      set best_distance $distance
    }
  }
  set x [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name $name -location [list $x $y] -orientation $best -exact
  puts [format "%-22s %-5s at %8.2f %8.2f" $name $best $x $y]
}

# keep-outs
# Each macro gets a halo free of cells. Soft blockages at both ends of every
# channel and edge strip keep the placer from filling the mouths that the
# read-address and port 0 nets route through.
proc blockage {x1 y1 x2 y2 {soft 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  if {$soft} {
    $blockage setSoft
  }
}

set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set x2 [expr {[$box xMax] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  lappend boxes [list $x1 $y1 $x2 $y2]
  blockage [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]
}

foreach row {south north} {
  set spans {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {($row eq "south" && $y2 < $core_middle) || ($row eq "north" && $y1 > $core_middle)} {
      lappend spans $box
    }
  }
  set spans [lsort -real -index 0 $spans]
  set edge_low [list $core_left 0 $core_left 0]
  set edge_high [list $core_right 0 $core_right 0]
  foreach left [concat [list $edge_low] $spans] right [concat $spans [list $edge_high]] {
    lassign $left - left_y1 x1 left_y2
    lassign $right x2 right_y1 - right_y2
    if {$x2 - $x1 > $channel + 1.0} {
      continue
    }
    set y1 [expr {$left eq $edge_low ? $right_y1 : ($right eq $edge_high ? $left_y1 : max($left_y1, $right_y1))}]
    set y2 [expr {$left eq $edge_low ? $right_y2 : ($right eq $edge_high ? $left_y2 : min($left_y2, $right_y2))}]
    foreach y [list $y1 $y2] {
      blockage [expr {$x1 + $macro_halo}] [expr {$y - $mouth_depth / 2.0}] [expr {$x2 - $macro_halo}] [expr {$y + $mouth_depth / 2.0}] 1
    }
  }
}

# pins
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc pin_region {side low high names} {
  set_io_pin_constraint -pin_names $names -region $side:[format %.2f $low]-[format %.2f $high]
}

set sample_in [ports {smp_in_valid smp_in_ch[*] smp_in_data[*]}]
set sample_out [ports {anc_out_valid anc_out_ch anc_out_data[*]}]
set axi [ports {axi_aw* axi_w* axi_b* axi_ar* axi_r* irq cfg_clk}]
set scan [ports {scan_en test_mode test_occ_sel scan_in[*] scan_out[*]}]
set fir_clock [ports {rst_fir_n}]
set core_clock [ports {rst_core_n}]

# Each group's region is twice as long as its pins need, so that the pin
# placer can keep every pin on a free track.
proc span {names} {
  global pin_pitch
  return [expr {[llength $names] * $pin_pitch}]
}

set die_middle [expr {$die_width / 2.0}]
pin_region top [expr {$gap_middle - [span $axi]}] [expr {$gap_middle + [span $axi]}] $axi
pin_region top [expr {$gap_middle - [span $core_clock]}] [expr {$gap_middle + [span $core_clock]}] $core_clock
pin_region left [expr {$core_middle - [span $fir_clock]}] [expr {$core_middle + [span $fir_clock]}] $fir_clock
pin_region left [expr {$core_middle - 2 * [span $fir_clock] - 2 * [span $sample_in]}] [expr {$core_middle - 2 * [span $fir_clock]}] $sample_in
pin_region left [expr {$core_middle + 2 * [span $fir_clock]}] [expr {$core_middle + 2 * [span $fir_clock] + 2 * [span $sample_out]}] $sample_out
set scan_start [expr {$boundary_x + 2 * $clock_pin_spacing}]
pin_region bottom $scan_start [expr {$scan_start + 2 * [span $scan]}] $scan

# The clock pins are placed on met2 at their exact points, ahead of the rest.
proc on_track {x} {
  global site_width
  return [expr {round(($x - $site_width / 2.0) / $site_width) * $site_width + $site_width / 2.0}]
}
set pin_width [expr {[[$tech findLayer met2] getWidth] / double($dbu)}]
set pin_size [list $pin_width [expr {2 * $pin_width}]]
place_pin -pin_name clk_fir -layer met2 -location [list [on_track $fir_pin_x] 0] -pin_size $pin_size -force_to_die_boundary
place_pin -pin_name scan_clk -layer met2 -location [list [on_track $boundary_x] 0] -pin_size $pin_size -force_to_die_boundary
place_pin -pin_name clk_core -layer met2 -location [list [on_track [expr {$gap_middle + 2 * $pin_pitch}]] $die_height] -pin_size $pin_size -force_to_die_boundary

place_pins -hor_layers met3 -ver_layers met2 -min_distance $pin_pitch

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# report
set tap_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master getName] eq $tap_cell} {
      set tap_area [expr {$tap_area + $area}]
    }
  }
}
puts [format "utilization %.4f (cells %.0f um2 with taps %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}] $cell_area $tap_area $macro_area [expr {$core_width * $core_height}]]

save_stage floorplan

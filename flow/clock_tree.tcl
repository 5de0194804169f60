proc clock_master {name} {
  return [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  return [list $x $y]
}

proc compare_x {a b} {
  return [expr {[lindex [pin_point $a] 0] - [lindex [pin_point $b] 0]}]
}

proc inverting {master} {
  return [string match *inv* [$master getName]]
}

# the repeater count for new names, past every clock_repeater_N in the
# database
proc init_repeater_count {} {
  global repeater_count
  set repeater_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clock_repeater_(\d+)$} [$inst getName] -> number] && $number > $repeater_count} {
      set repeater_count $number
    }
  }
}

# one repeater at a point, driven from a net; returns its output net
proc add_repeater {master input_net point} {
  global repeater_count
  set block [ord::get_db_block]
  set name clock_repeater_[incr repeater_count]
  set inst [odb::dbInst_create $block $master $name]
  lassign $point x y
  set x [expr {$x - [$master getWidth] / 2}]
  set y [expr {$y - [$master getHeight] / 2}]
  $inst setLocation [expr {max($x, 0)}] [expr {max($y, 0)}]
  $inst setPlacementStatus PLACED
  [input_iterm $inst] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [output_iterm $inst] connect $net
  return $net
}

proc centroid {sinks} {
  set sx 0.0
  set sy 0.0
  foreach sink $sinks {
    set sx [expr {$sx + [lindex $sink 1]}]
    set sy [expr {$sy + [lindex $sink 2]}]
  }
  set n [llength $sinks]
  return [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
}

# halves at the median along the longer side of the bounding box
proc split_sinks {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc quarter_sinks {sinks} {
  set groups {}
  foreach half [split_sinks $sinks] {
    if {[llength $half] > 1} {
      foreach quarter [split_sinks $half] {
        lappend groups $quarter
      }
    } elseif {[llength $half]} {
      lappend groups $half
    }
  }
  return $groups
}

proc group_span {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# where a last-stage repeater for the sinks stands: at the point, or
# leaf_reach short of the sinks' centroid if that is further
proc leaf_point {point sinks} {
  global leaf_reach dbu
  lassign $point px py
  lassign [centroid $sinks] cx cy
  set reach [expr {abs($cx - $px) + abs($cy - $py)}]
  set limit [expr {$leaf_reach * $dbu}]
  if {$reach <= $limit} {
    return $point
  }
  set move [expr {($reach - $limit) / double($reach)}]
  return [list [expr {round($px + ($cx - $px) * $move)}] [expr {round($py + ($cy - $py) * $move)}]]
}

# One branch of the tree: a repeater at the branch point drives the wire to
# the centroid of its sinks, where the next four branches start. Each
# repeater then loads its input with one pin rather than with four wires.
proc build_branch {input_net point sinks masters} {
  set net [add_repeater [lindex $masters 0] $input_net $point]
  if {[llength $masters] == 1} {
    foreach sink $sinks {
      [lindex $sink 0] connect $net
    }
    return
  }
  set center [centroid $sinks]
  foreach group [quarter_sinks $sinks] {
    build_branch $net $center $group [lrange $masters 1 end]
  }
}

# repeaters from the source along an L, one every step
proc build_chain {input_net from to masters} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set vertical [expr {abs($y1 - $y0)}]
  set count [llength $masters]
  set net $input_net
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {$length * $i / $count}]
    if {$along <= $vertical} {
      set point [list $x0 [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]]
    } else {
      set rest [expr {$along - $vertical}]
      set point [list [expr {$x0 + ($x1 > $x0 ? $rest : -$rest)}] $y1]
    }
    set net [add_repeater [lindex $masters $i] $net $point]
  }
  return $net
}

# Replaces the buffering of a clock net by a tree of uniform depth:
# repeaters every step from the source to the centroid of the sinks, then
# levels of four-way splits down to clusters of at most cluster_size sinks.
# Sinks within near of the source hang on buffers beside it, local of them
# to a buffer, or stay on the source with a local of 0. The direct loads
# stay on the source as they are. With inverting repeaters the first stage
# becomes a buffer when the count of stages is odd.
proc build_tree {net cluster_size level_masters args} {
  global dbu
  set options [dict merge {-step 1200 -buffer clkbuf_16 -near 0 -local 12 -direct {}} $args]
  set driver [net_driver $net]
  set source [pin_point $driver]
  set near [expr {[dict get $options -near] * $dbu}]
  set sinks {}
  set local {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || $iterm in [dict get $options -direct]} {
      continue
    }
    set point [pin_point $iterm]
    if {abs([lindex $point 0] - [lindex $source 0]) + abs([lindex $point 1] - [lindex $source 1]) < $near} {
      lappend local $iterm
    } else {
      lappend sinks [list $iterm {*}$point]
    }
  }
  if {[llength [$net getBTerms]]} {
    error "build_tree: [$net getName] has a port"
  }
  set size [dict get $options -local]
  if {$size} {
    foreach iterm $local {
      $iterm disconnect
    }
  } else {
    set local {}
  }
  set local [lsort -command compare_x $local]
  for {set i 0} {$i < [llength $local]} {incr i $size} {
    set local_net [add_repeater [clock_master [dict get $options -buffer]] $net $source]
    foreach iterm [lrange $local $i [expr {$i + $size - 1}]] {
      $iterm connect $local_net
    }
  }
  if {![llength $sinks]} {
    return -1
  }
  set depth 0
  set count [llength $sinks]
  while {$count > $cluster_size} {
    set count [expr {($count + 3) / 4}]
    incr depth
  }
  set target [centroid $sinks]
  set length [expr {abs([lindex $source 0] - [lindex $target 0]) + abs([lindex $source 1] - [lindex $target 1])}]
  set step [expr {[dict get $options -step] * $dbu}]
  set chain [expr {max(int(ceil(double($length) / $step)), 1)}]
  set last [expr {[llength $level_masters] - 1}]
  set masters {}
  for {set i 0} {$i <= $depth} {incr i} {
    lappend masters [clock_master [lindex $level_masters [expr {max($last - $depth + $i, 0)}]]]
  }
  set stages [concat [lrepeat $chain [lindex $masters 0]] [lrange $masters 1 end]]
  set odd 0
  foreach master $stages {
    set odd [expr {$odd ^ [inverting $master]}]
  }
  # A tree without splits (depth 0) ends on the chain, so a buffer put
  # first for polarity would drive the registers itself. Its registers then
  # get one more inverter instead: on the global-routed database at tt, 16
  # leaves of 17 to 22 registers on clkbuf_16 (about 0.15 pF, 0.16 ns at the
  # pin) held 288 of the 355 register clock pins over 150 ps; with the
  # inverter 58 pins were over and the latest insertion at the clock stage
  # was unchanged (runs record 10).
  if {$odd && $depth == 0 && [inverting [lindex $stages end]]} {
    set stages [linsert $stages 0 [lindex $stages 0]]
    incr chain
  } elseif {$odd} {
    lset stages 0 [clock_master [dict get $options -buffer]]
  }

  foreach sink $sinks {
    [lindex $sink 0] disconnect
  }
  set input [build_chain $net $source $target [lrange $stages 0 [expr {$chain - 1}]]]
  if {$depth == 0} {
    foreach sink $sinks {
      [lindex $sink 0] connect $input
    }
    return $depth
  }
  foreach group [quarter_sinks $sinks] {
    build_branch $input $target $group [lrange $stages $chain end]
  }
  return $depth
}

# estimated load of a clock net on its sinks, wire from the point's
# bounding box with the sinks
proc leaf_load {point sinks} {
  global dbu leaf_pin_cap leaf_wire_cap
  set span [group_span [concat $sinks [list [list {} {*}$point]]]]
  set length [expr {$span / double($dbu) * (0.8 + 0.12 * sqrt([llength $sinks]))}]
  return [expr {[llength $sinks] * $leaf_pin_cap + $length * $leaf_wire_cap}]
}

# A unit gate whose registers lie close enough drives its leaves itself: a
# clkbuf_16 for each cluster of registers within leaf_load_limit, and none
# where the registers alone are within it. Returns the count of leaves, or
# -1 where the gate would carry over leaf_gate_limit and the caller builds
# a tree.
proc build_leaves {net} {
  global leaf_load_limit leaf_gate_limit leaf_direct_limit leaf_buffer_cap leaf_pin_cap
  set driver [net_driver $net]
  set source [pin_point $driver]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match *dlclkp* [$master getName]] || [clock_repeater [$iterm getInst]]} {
      return -1
    }
    lappend sinks [list $iterm {*}[pin_point $iterm]]
  }
  if {![llength $sinks]} {
    return -1
  }
  if {[leaf_load $source $sinks] <= $leaf_direct_limit} {
    return 0
  }
  set clusters [list $sinks]
  set done {}
  while {[llength $clusters]} {
    set cluster [lindex $clusters 0]
    set clusters [lrange $clusters 1 end]
    set center [centroid $cluster]
    if {[llength $cluster] == 1 || [leaf_load $center $cluster] <= $leaf_load_limit} {
      lappend done $cluster
    } else {
      lappend clusters {*}[split_sinks $cluster]
    }
  }
  set centers [lmap cluster $done {list {} {*}[centroid $cluster]}]
  set gate_load [expr {[leaf_load $source $centers] + [llength $done] * ($leaf_buffer_cap - $leaf_pin_cap)}]
  if {$gate_load > $leaf_gate_limit} {
    return -1
  }
  foreach cluster $done {
    foreach sink $cluster {
      [lindex $sink 0] disconnect
    }
    set leaf [add_repeater [clock_master clkbuf_16] $net [centroid $cluster]]
    foreach sink $cluster {
      [lindex $sink 0] connect $leaf
    }
  }
  return [llength $done]
}

proc clock_repeater {inst} {
  return [regexp {__clk(buf|inv|dlybuf4s50)_} [[$inst getMaster] getName]]
}

# registers and macros behind a net, through repeaters but not through gates
proc net_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[clock_repeater $inst]} {
      lappend found {*}[net_registers [[output_iterm $inst] getNet]]
    } elseif {![string match *dlclkp* [[$inst getMaster] getName]]} {
      lappend found $iterm
    }
  }
  return $found
}

# latest arrival of the active edge and its clock, of the given clocks only
# if any are named
proc clock_arrival {iterm {clocks {}}} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set edge [expr {[string match *_N [[$iterm getMTerm] getName]] ? "fall" : "rise"}]
  set worst ""
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} {
      continue
    }
    if {[llength $clocks] && $clock ni $clocks} {
      continue
    }
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]) * 1e9}]
    if {$worst eq "" || $time > [lindex $worst 1]} {
      set worst [list $clock $time]
    }
  }
  $paths finish
  return $worst
}

# delay cells in front of some loads of a net, placed at the loads' centroid
# unless a point is given
proc insert_delay {loads master count {point {}}} {
  set net [[lindex $loads 0] getNet]
  set points {}
  foreach iterm $loads {
    lappend points [list $iterm {*}[pin_point $iterm]]
    $iterm disconnect
  }
  if {![llength $point]} {
    set point [centroid $points]
  }
  for {set i 0} {$i < $count} {incr i} {
    set net [add_repeater $master $net $point]
  }
  foreach iterm $loads {
    $iterm connect $net
  }
}

# clock pins of the registers that the given inputs reach, or that drive the
# given outputs, through logic alone
proc port_registers {inputs outputs} {
  set registers {}
  set pins {}
  foreach end [find_timing_paths -from [get_ports -filter "direction == input" $inputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30] {
    lappend pins [get_property $end endpoint]
  }
  foreach end [find_timing_paths -to [get_ports -filter "direction == output" $outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30] {
    lappend pins [get_property $end startpoint]
  }
  foreach pin $pins {
    if {[sta::sta_to_db_pin $pin] eq "NULL"} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    foreach name {CLK GATE_N GATE} {
      set clock [$inst findITerm $name]
      if {$clock ne "NULL" && ![string match *dlclkp* [[$inst getMaster] getName]]} {
        dict set registers [$inst getName] $clock
        break
      }
    }
  }
  return [dict values $registers]
}

proc axi_port_registers {} {
  return [port_registers {axi_*} {axi_* irq}]
}

# arrival of the forwarded clock at the cfg_clk pin and the mean arrival at
# the AXI4-Lite port registers, with the register count; the registers'
# arrivals of the given clocks only if any are named
proc cfg_clk_alignment {{clocks {}}} {
  set total 0.0
  set count 0
  set clock ""
  foreach iterm [axi_port_registers] {
    set found [clock_arrival $iterm $clocks]
    if {$found ne ""} {
      set clock [lindex $found 0]
      set total [expr {$total + [lindex $found 1]}]
      incr count
    }
  }
  if {!$count} {
    return {}
  }
  set pin [sta::find_pin cfg_clk]
  set forwarded ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> name] && $name in [list cfg_clk $clock]} {
      set time [expr {([$path arrival] - [[sta::find_clock $name] time rise]) * 1e9}]
      if {$forwarded eq "" || $time > $forwarded} {
        set forwarded $time
      }
    }
  }
  $paths finish
  if {$forwarded eq ""} {
    return {}
  }
  return [list $forwarded [expr {$total / $count}] $count $clock]
}

# clock repeaters that drive a register clock pin whose slew at the timer's
# worst corner is over the limit (ns), by the name of the net they drive.
# Gates and other drivers are not listed, nor are always-on leaves: a split
# copy of one toggles in idle too. In run48 the repair stage split the fir
# side's always-on leaf (ten pins beside the OCC, over 0.16 ns at ss on
# placement estimates), and the copy, a clkbuf_4, drew 8.5 uW of the
# 191.6 uW idle figure; the core side's unsplit always-on leaf (nine pins)
# read 92 ps at tt on sign-off's extraction (runs record 23).
proc slow_clock_leaves {limit} {
  set drivers [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} {
      continue
    }
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver ne "NULL" && [clock_repeater [$driver getInst]] && ![always_on $net]} {
      dict set drivers [$net getName] $driver
    }
  }
  return $drivers
}

# Each listed repeater gets a copy of itself on the same input net, which
# drives the half of its sinks on one side of the median along the longer
# side; each of the two stands at the leaf_point toward its half. Where
# that input net is a balancing cell's output, the copy hangs on a copy of
# the balancing cell instead, on that cell's own input net: the cells are
# clkbuf_2 sized for one leaf, and in run48 a pad below which later ECO
# rounds had split a leaf twice carried four leaves, 182.1 fF against its
# 181.3 fF limit at ss (runs record 23). Returns the nets whose pins
# changed.
proc split_leaves {drivers} {
  set nets {}
  dict for {name driver} $drivers {
    set inst [$driver getInst]
    set net [$driver getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        lappend sinks [list $iterm {*}[pin_point $iterm]]
      }
    }
    if {[llength $sinks] < 2} {
      continue
    }
    lassign [split_sinks $sinks] kept moved
    set input [[input_iterm $inst] getNet]
    set above [net_driver $input]
    if {$above ne "NULL" && [is_pad [$above getInst]]} {
      set pad [$above getInst]
      set pad_input [[input_iterm $pad] getNet]
      set input [add_repeater [$pad getMaster] $pad_input [pin_point $above]]
      odb::dbBoolProperty_create [[net_driver $input] getInst] clock_pad 1
      lappend nets $pad_input
    }
    foreach sink $moved {
      [lindex $sink 0] disconnect
    }
    set point [pin_point $driver]
    set copy [add_repeater [$inst getMaster] $input [leaf_point $point $moved]]
    lassign [leaf_point $point $kept] x y
    set master [$inst getMaster]
    $inst setLocation [expr {max($x - [$master getWidth] / 2, 0)}] [expr {max($y - [$master getHeight] / 2, 0)}]
    foreach sink $moved {
      [lindex $sink 0] connect $copy
    }
    lappend nets $net $input $copy
  }
  return $nets
}

# nets that toggle while the root gates are closed
proc always_on {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  if {[clock_repeater $inst]} {
    return [always_on [[input_iterm $inst] getNet]]
  }
  return [regexp {^u_clkrst/(u_\w+_occ/u_clock_or/u_or|u_cfg_gate/u_icg)$} [$inst getName]]
}

# Balancing cells carry the property clock_pad, so that the route stage's
# ECO can tell them from the tree's repeaters.
proc mark_pads {first last} {
  set block [ord::get_db_block]
  for {set i $first} {$i <= $last} {incr i} {
    set inst [$block findInst clock_repeater_$i]
    if {$inst ne "NULL"} {
      odb::dbBoolProperty_create $inst clock_pad 1
    }
  }
}

proc is_pad {inst} {
  return [expr {[odb::dbBoolProperty_find $inst clock_pad] ne "NULL"}]
}

# the nearest balancing cell on the clock path of a pin, walking back
# through repeaters and gates; NULL where there is none
proc pad_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[is_pad $inst]} {
      return $inst
    }
    if {[clock_repeater $inst]} {
      set net [[input_iterm $inst] getNet]
    } elseif {[string match *dlclkp* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return NULL
    }
  }
  return NULL
}

# the pins that a clock net reaches through repeaters and gates: register
# and macro clock pins, and anything else that ends the walk except antenna
# diodes
proc sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "DIODE"} {
      continue
    }
    set inst [$iterm getInst]
    if {[clock_repeater $inst]} {
      lappend found {*}[sinks_below [[output_iterm $inst] getNet]]
    } elseif {[string match *dlclkp* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found {*}[sinks_below [[$inst findITerm GCLK] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A balancing cell out of the clock path: its loads go onto its input net.
# Returns the name of that net.
proc remove_pad {inst} {
  set input [[input_iterm $inst] getNet]
  set output [[output_iterm $inst] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $input
  }
  return [$input getName]
}

# Clock arrival at ss of every register clock pin of the given clocks on the
# timer, and the pins of each clock, leaving out macros, the port registers
# (held to their ports' mean by sign-off's port skew), the clock unit's own
# registers and the always-on registers. remove_late_pads and add_early_pads
# keep these arrivals up to date by the delays of the cells they take out
# or put in, since the timer has no parasitics for the nets they change.
proc eco_clock_arrivals {clocks} {
  set excluded [dict create]
  foreach iterm [port_registers {axi_* smp_in_*} {axi_* irq anc_out_*}] {
    dict set excluded [iterm_name $iterm] 1
  }
  set arrival [dict create]
  set domain [dict create]
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || [dict exists $excluded [iterm_name $iterm]]
        || [string match u_clkrst/* [[$iterm getInst] getName]]} {
      continue
    }
    set found [clock_arrival $iterm $clocks]
    if {$found eq "" || [always_on [$iterm getNet]]} {
      continue
    }
    dict set arrival [iterm_name $iterm] [lindex $found 1]
    dict lappend domain [lindex $found 0] $iterm
  }
  return [dict create arrival $arrival domain $domain]
}

proc arrival_bounds {arrival iterms} {
  set times [lmap iterm $iterms {dict get $arrival [iterm_name $iterm]}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Balancing cells that the clock stage put ahead of registers which come
# out latest on the extracted wires are taken out again, latest register
# first: a cell goes when every pin below it is a register of the domain
# and each of those, earlier by the cell's delay, stays no earlier than the
# domain's earliest register. The clock stage balances on placement
# estimates, and its cells sat ahead of the latest registers of routed
# trees (runs record 11). Returns the names of the nets that gained pins.
proc remove_late_pads {state_var} {
  upvar $state_var state
  set arrival [dict get $state arrival]
  set nets {}
  set removed {}
  dict for {clock iterms} [dict get $state domain] {
    set earliest [lindex [arrival_bounds $arrival $iterms] 0]
    while {1} {
      set latest ""
      foreach iterm $iterms {
        if {$latest eq "" || [dict get $arrival [iterm_name $iterm]] > [dict get $arrival [iterm_name $latest]]} {
          set latest $iterm
        }
      }
      set pad [pad_above $latest]
      if {$pad eq "NULL"} {
        puts "remove_late_pads $clock: no balancing cell above [iterm_name $latest]"
        break
      }
      set below {}
      set foreign {}
      foreach iterm [sinks_below [[output_iterm $pad] getNet]] {
        if {[dict exists $arrival [iterm_name $iterm]]} {
          lappend below $iterm
        } elseif {![[[$iterm getInst] getMaster] isBlock]} {
          lappend foreign [iterm_name $iterm]
        }
      }
      if {[llength $foreign] || ![llength $below]} {
        puts "remove_late_pads $clock: [$pad getName] above [iterm_name $latest] also clocks [llength $foreign] other pins, [lrange $foreign 0 2]"
        break
      }
      set in [clock_arrival [input_iterm $pad] $clock]
      set out [clock_arrival [output_iterm $pad] $clock]
      if {$in eq "" || $out eq ""} {
        puts "remove_late_pads $clock: no arrival at [$pad getName]"
        break
      }
      set delay [expr {[lindex $out 1] - [lindex $in 1]}]
      set first [lindex [arrival_bounds $arrival $below] 0]
      if {$first - $delay < $earliest} {
        puts [format "remove_late_pads %s: %s above %s would bring %s %.3f ns ahead of the earliest" $clock [$pad getName] \
          [iterm_name $latest] [iterm_name [lindex $below 0]] [expr {$earliest - $first + $delay}]]
        break
      }
      lappend removed [list [$pad getName] [format %.3f $delay] [llength $below]]
      lappend nets [remove_pad $pad]
      foreach iterm $below {
        dict set arrival [iterm_name $iterm] [expr {[dict get $arrival [iterm_name $iterm]] - $delay}]
      }
    }
    lassign [arrival_bounds $arrival $iterms] first last
    puts [format "remove_late_pads %s: earliest %.3f ns, latest %.3f ns by the removed cells' delays" $clock $first $last]
  }
  puts "remove_late_pads: [llength $removed] cells out (name, delay, registers): $removed"
  dict set state arrival $arrival
  return [lsort -unique $nets]
}

# While a domain's registers spread over more than the target, the earliest
# register's driver (a leaf repeater or a unit gate) gets a clkbuf_2 on its
# clock input, as long as every register below it, later by the cell's
# delay, stays no later than the domain's latest. The latest registers
# hang on the deepest branch of the trunk, so with no balancing cell left
# above them the spread is closed from below (runs record 13: core skew
# 0.617 ns at ss against 0.6). pad_delay is the cell's delay at ss on its
# one load, as in front of the cfg_clk port buffer. Returns the names of
# the nets that changed.
proc add_early_pads {state_var skew_target pad_delay} {
  upvar $state_var state
  set arrival [dict get $state arrival]
  set master [clock_master clkbuf_2]
  set nets {}
  set added {}
  dict for {clock iterms} [dict get $state domain] {
    set latest [lindex [arrival_bounds $arrival $iterms] 1]
    while {1} {
      set earliest ""
      foreach iterm $iterms {
        if {$earliest eq "" || [dict get $arrival [iterm_name $iterm]] < [dict get $arrival [iterm_name $earliest]]} {
          set earliest $iterm
        }
      }
      set first [dict get $arrival [iterm_name $earliest]]
      if {$latest - $first <= $skew_target} {
        break
      }
      set driver [net_driver [$earliest getNet]]
      if {$driver eq "NULL"} {
        puts "add_early_pads $clock: no driver at [iterm_name $earliest]"
        break
      }
      set inst [$driver getInst]
      if {[clock_repeater $inst]} {
        set input [input_iterm $inst]
      } elseif {[string match *dlclkp* [[$inst getMaster] getName]]} {
        set input [$inst findITerm CLK]
      } else {
        puts "add_early_pads $clock: [$inst getName] above [iterm_name $earliest] is no clock cell"
        break
      }
      set below {}
      set foreign {}
      foreach iterm [sinks_below [$driver getNet]] {
        if {[dict exists $arrival [iterm_name $iterm]]} {
          lappend below $iterm
        } elseif {![[[$iterm getInst] getMaster] isBlock]} {
          lappend foreign [iterm_name $iterm]
        }
      }
      if {[llength $foreign]} {
        puts "add_early_pads $clock: [$inst getName] above [iterm_name $earliest] also clocks [llength $foreign] other pins, [lrange $foreign 0 2]"
        break
      }
      set last [lindex [arrival_bounds $arrival $below] 1]
      if {$last + $pad_delay > $latest} {
        puts [format "add_early_pads %s: a cell at %s would bring %s %.3f ns past the latest" $clock [$inst getName] \
          [iterm_name $earliest] [expr {$last + $pad_delay - $latest}]]
        break
      }
      set net [$input getNet]
      insert_delay [list $input] $master 1 [pin_point $input]
      set pad [net_driver [$input getNet]]
      odb::dbBoolProperty_create [$pad getInst] clock_pad 1
      lappend added [list [[$pad getInst] getName] [$inst getName] [llength $below]]
      lappend nets [$net getName] [[$input getNet] getName]
      foreach iterm $below {
        dict set arrival [iterm_name $iterm] [expr {[dict get $arrival [iterm_name $iterm]] + $pad_delay}]
      }
    }
    lassign [arrival_bounds $arrival $iterms] first last
    puts [format "add_early_pads %s: earliest %.3f ns, latest %.3f ns by the added cells' delays" $clock $first $last]
  }
  puts "add_early_pads: [llength $added] cells in (name, driver, registers): $added"
  dict set state arrival $arrival
  return [lsort -unique $nets]
}

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] domains.tcl]

open_stage place
read_mode func
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*probe* *lpflow*}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set repeater_count 0

# clock nets of the gates
set root_nets {}
set leaf_nets {}
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {![string match u_clkrst/* [$inst getName]]} {
    lappend leaf_nets $net
  }
}
foreach name {u_clkrst/u_core_occ/u_root_or/u_or u_clkrst/u_fir_occ/u_root_or/u_or} {
  lappend root_nets [[output_iterm [$block findInst $name]] getNet]
}

# gates beside the root gates
# A gate whose registers spread widely, or lie near the root gate, is moved
# beside the root gate. Its own tree then starts there, and no trunk leads to
# the middle of the domain and back first.
set ringed {}
foreach net $leaf_nets {
  set gate [net_driver $net]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $gate} {
      lappend sinks [list $iterm {*}[pin_point $iterm]]
    }
  }
  set root [net_driver [[[$gate getInst] findITerm CLK] getNet]]
  if {![llength $sinks] || ![regexp {root_or|cfg_gate} [[$root getInst] getName]]} {
    continue
  }
  set span [expr {[group_span $sinks] / $dbu}]
  lassign [pin_point $root] x y
  lassign [centroid $sinks] cx cy
  set reach [expr {(abs($cx - $x) + abs($cy - $y)) / $dbu}]
  if {[llength $sinks] < $spread_sinks && $span < $spread_span && $reach > $root_reach} {
    continue
  }
  # stages below the gate: repeaters out to the registers' centroid, then
  # one level for every four-way split down to a leaf
  set levels 0
  for {set count [llength $sinks]} {$count > $leaf_cluster} {set count [expr {($count + 3) / 4}]} {
    incr levels
  }
  set stages [expr {max(int(ceil($reach / $trunk_step)), 1) + $levels}]
  lappend ringed [list $gate [$root getNet] $stages $cx $cy]
  # Gates stand on a ring around the root gate, each toward its registers,
  # so that their enables and trunks do not all meet in one routing cell.
  set offset [expr {min($reach, $gate_ring) * $dbu}]
  set length [expr {max(1.0, hypot($cx - $x, $cy - $y))}]
  set gx [expr {round($x + ($cx - $x) / $length * $offset)}]
  set gy [expr {round($y + ($cy - $y) / $length * $offset)}]
  [$gate getInst] setLocation $gx $gy
  puts "gate [[$gate getInst] getName]: [llength $sinks] sinks over $span um, [expr {round($reach)}] um from the root gate, moved beside it"
}

# critical gates
# The gates with the most stages below them take the latest paths. They
# stand right beside the root gate and hang on it directly, without the
# local buffer that the other gates on the ring share.
set direct [dict create]
set deepest [dict create]
foreach entry $ringed {
  lassign $entry gate net stages
  set name [$net getName]
  if {![dict exists $deepest $name] || $stages > [dict get $deepest $name]} {
    dict set deepest $name $stages
  }
}
set taken [dict create]
foreach entry [lsort -integer -decreasing -index 2 $ringed] {
  lassign $entry gate net stages cx cy
  set name [$net getName]
  dict incr taken $name
  if {[[[net_driver $net] getInst] getName] ni $critical_roots} {
    continue
  }
  if {$stages < [dict get $deepest $name] - $critical_stages || [dict get $taken $name] > $critical_count} {
    continue
  }
  lassign [pin_point [net_driver $net]] x y
  set length [expr {max(1.0, hypot($cx - $x, $cy - $y))}]
  set offset [expr {$critical_ring * $dbu}]
  [$gate getInst] setLocation [expr {round($x + ($cx - $x) / $length * $offset)}] [expr {round($y + ($cy - $y) / $length * $offset)}]
  dict lappend direct $name [[$gate getInst] findITerm CLK]
  puts "critical gate [[$gate getInst] getName]: $stages stages below it"
}

# repair buffers on the clk_cfg net
# Repair split the cfg gate's load with a plain buffer. Its sinks go back to
# the gate's own net, which the tree then buffers.
set cfg_net [[[$block findInst u_clkrst/u_cfg_gate/u_icg] findITerm GCLK] getNet]
foreach iterm [$cfg_net getITerms] {
  set inst [$iterm getInst]
  if {[string match sky130_fd_sc_hd__buf_* [[$inst getMaster] getName]] && ![string match output* [$inst getName]]} {
    set out [[output_iterm $inst] getNet]
    foreach load [$out getITerms] {
      if {[$load getInst] ne $inst} {
        $load disconnect
        $load connect $cfg_net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }
}

# trunks
# clk_cfg gets a trunk of its own: its gates stand beside the cfg gate, and
# it reaches the AXI4-Lite registers and the cfg_clk pin on the north edge.
foreach net $root_nets {
  set loads [expr {[dict exists $direct [$net getName]] ? [dict get $direct [$net getName]] : {}}]
  set depth [build_tree $net $trunk_cluster $trunk_masters -step $trunk_step -near $root_local -direct $loads]
  puts "trunk [$net getName]: depth $depth"
}
# The cfg gate drives its near loads itself, since a buffer there would
# toggle in idle.
set depth [build_tree $cfg_net $trunk_cluster $trunk_masters -step $trunk_step -near $root_local -local 0]
puts "trunk [$cfg_net getName]: depth $depth"
# Registers among those near loads (the cfg reset synchronizer) hang on a
# small buffer beside the gate: on the gate with its gates and delay cells
# their clock pins read 190 ps at tt on the global-routed database of
# commit 56b7394 (198 ps routed in runs record 10's run15).
set cfg_registers {}
foreach iterm [$cfg_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} {
    lappend cfg_registers $iterm
  }
}
if {[llength $cfg_registers]} {
  insert_delay $cfg_registers [clock_master clkbuf_2] 1 [pin_point [net_driver $cfg_net]]
  puts "cfg gate: [llength $cfg_registers] registers on a clkbuf_2 beside it"
}

# leaves
set leaf_counts [dict create]
foreach net $leaf_nets {
  set leaves [build_leaves $net]
  if {$leaves < 0} {
    build_tree $net $leaf_cluster $leaf_masters -step $trunk_step
  }
  dict incr leaf_counts [expr {$leaves < 0 ? "tree" : $leaves == 0 ? "direct" : "buffered"}]
}
puts "unit gates: $leaf_counts"


# scan_clk to the shift gates
set scan_net [$block findNet scan_clk]
set pin [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set pin_point [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
set gates {}
foreach iterm [$scan_net getITerms] {
  lappend gates $iterm
  $iterm disconnect
}
foreach gate $gates {
  set point [pin_point $gate]
  set length [expr {abs([lindex $point 0] - [lindex $pin_point 0]) + abs([lindex $point 1] - [lindex $pin_point 1])}]
  set count [expr {max(int(ceil(double($length) / ($trunk_step * $dbu))), 1)}]
  set masters [lrepeat $count [clock_master $trunk_driver]]
  if {[inverting [lindex $masters 0]] && $count % 2} {
    lset masters 0 [clock_master $trunk_buffer]
  }
  $gate connect [build_chain $scan_net $pin_point $point $masters]
}

# always-on loads
# The always-on OR of each OCC drives the cfg gate on the core side by
# itself. Its other loads (the always-on registers and the sample capture
# and valid gates) hang on one small buffer beside it: on the OR itself
# they slowed the OR and the gates after it by 0.1 ns. A clkbuf_2 there gave their
# clock pins 154 and 163 ps at tt on the global-routed database of commit
# 56b7394 (166 and 175 ps routed in runs record 10's run15): a clkbuf_4.
foreach name {u_clkrst/u_core_occ/u_clock_or/u_or u_clkrst/u_fir_occ/u_clock_or/u_or} {
  set driver [output_iterm [$block findInst $name]]
  set others {}
  foreach iterm [[$driver getNet] getITerms] {
    if {$iterm ne $driver && ![regexp {root_gate|cfg_gate} [[$iterm getInst] getName]]} {
      lappend others $iterm
    }
  }
  if {[llength $others]} {
    insert_delay $others [clock_master clkbuf_4] 1 [pin_point $driver]
  }
}

# legalize
global_connect
puts "placement padding: [set_cell_padding] cells"
detailed_placement
check_placement -verbose
puts "clock repeaters: $repeater_count"

# balance
# Every group of registers that reaches the latest of its domain by more than
# the margin gets delay cells in front of its gate, or in front of the
# registers themselves where no gate leads to them. clk_cfg is aligned with
# clk_core, with which it shares timed paths.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
foreach kind {-signal -clock} {
  set_wire_rc $kind -h_resistance $trunk_resistance -h_capacitance $trunk_h_capacitance \
    -v_resistance $trunk_resistance -v_capacitance $trunk_v_capacitance
}

proc clock_groups {} {
  set block [ord::get_db_block]
  set groups {}
  set sources {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match *dlclkp* [[$inst getMaster] getName]] || [string match u_clkrst/u_*_occ/* $name]} {
      continue
    }
    set registers [net_registers [[$inst findITerm GCLK] getNet]]
    if {[string match u_clkrst/* $name]} {
      lappend sources {*}$registers
    } elseif {[llength $registers] && [always_on [[$inst findITerm CLK] getNet]]} {
      # behind a gate on an always-on net, the delay goes after the gate
      set gated [[$inst findITerm GCLK] getNet]
      set loads {}
      foreach iterm [$gated getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads $iterm
        }
      }
      lappend groups [list $loads $registers]
    } elseif {[llength $registers]} {
      lappend groups [list [list [$inst findITerm CLK]] $registers]
    }
  }
  foreach name {u_clkrst/u_core_occ/u_clock_or/u_or u_clkrst/u_fir_occ/u_clock_or/u_or
                u_clkrst/u_core_occ/u_root_or/u_or u_clkrst/u_fir_occ/u_root_or/u_or} {
    lappend sources {*}[net_registers [[output_iterm [$block findInst $name]] getNet]]
  }
  # The always-on synchronizers and the divider get no balancing cell, which
  # would toggle in idle (about 0.07 mW in the first full pass). Their paths
  # into the trees are reset recovery and removal and gating checks, which
  # the timing repair covers. Always-on port registers are balanced, since
  # the port budgets count from the mean arrival at the port registers, and
  # sign-off's port skew holds each port register within 0.5 ns (clk_fir) and
  # 0.71 ns (clk_cfg) of that mean: unbalanced (commit 94af8e4), capture_valid
  # came 2.23 ns early and the AXI4-Lite valid registers 2.19 ns (runs
  # record 09).
  set ports [dict create]
  foreach iterm [port_registers {axi_* smp_in_*} {axi_* irq anc_out_*}] {
    dict set ports [[$iterm getInst] getName] 1
  }
  set direct [dict create]
  foreach iterm $sources {
    if {[[$iterm getMTerm] getName] ni {CLK GATE GATE_N clk0 clk1}} {
      continue
    }
    if {[always_on [$iterm getNet]] && ![dict exists $ports [[$iterm getInst] getName]]} {
      continue
    }
    dict lappend direct [[$iterm getNet] getName] $iterm
  }
  dict for {net registers} $direct {
    lappend groups [list $registers $registers]
  }
  return $groups
}

proc balance {fraction} {
  global balance_margin balance_aim balance_share dbu repeater_count
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set latest [dict create]
  set timed {}
  foreach group [clock_groups] {
    lassign $group loads registers
    set clock ""
    set late 0.0
    foreach iterm $registers {
      set found [clock_arrival $iterm]
      if {$found ne ""} {
        set clock [lindex $found 0]
        set late [expr {max($late, [lindex $found 1])}]
      }
    }
    if {$clock eq ""} {
      continue
    }
    lappend timed [list $loads $clock $late]
    if {![dict exists $latest $clock] || $late > [dict get $latest $clock]} {
      dict set latest $clock $late
    }
  }
  if {[dict exists $latest clk_core] && [dict exists $latest clk_cfg]} {
    dict set latest clk_cfg [expr {max([dict get $latest clk_cfg], [dict get $latest clk_core])}]
  }
  # Groups on one net that need the same delay and stand within one square of
  # balance_share share one chain: the transform store's 64 word gates stand
  # together, and a chain each piled some 250 delay cells onto one spot of
  # the store (global routing overflow). Chains shared across the die added
  # their wire to the delay.
  set padded 0
  set chains [dict create]
  foreach entry $timed {
    lassign $entry loads clock late
    set short [expr {([dict get $latest $clock] - $balance_aim - $late) * $fraction}]
    if {$short < $balance_margin} {
      continue
    }
    # unit delays at the slow corner with the late derate, as the arrivals
    # are, the last cell a clkbuf_4 for the slew; the second pass only tops
    # up with clkbuf_2, since a further clkbuf_4 overshot the latest arrival
    # (runs record 07)
    if {$fraction < 1.0} {
      set short [expr {$short - 0.27}]
      set long [expr {int($short / 0.90)}]
    } else {
      set long 0
    }
    set fine [expr {max(int(($short - 0.90 * $long) / 0.23), 0)}]
    if {!$long && !$fine} {
      continue
    }
    set points [lmap iterm $loads {list $iterm {*}[pin_point $iterm]}]
    lassign [centroid $points] x y
    set bin [list [expr {$x / ($balance_share * $dbu)}] [expr {$y / ($balance_share * $dbu)}]]
    dict lappend chains [list [[[lindex $loads 0] getNet] getName] $long $fine {*}$bin] {*}$loads
    incr padded
  }
  set first [expr {$repeater_count + 1}]
  dict for {key loads} $chains {
    lassign $key net long fine
    if {$long} {
      insert_delay $loads [clock_master clkdlybuf4s50_1] $long
    }
    # In the last pass each load gets its own last clkbuf_2: one shared by
    # six transform store words took 0.38 ns at 36 fF against the 0.23 ns
    # it was given, and made them the latest of clk_core (runs record 14).
    if {$fine > 0 && $fraction == 1.0 && [llength $loads] > 1} {
      if {$fine > 1} {
        insert_delay $loads [clock_master clkbuf_2] [expr {$fine - 1}]
      }
      foreach load $loads {
        insert_delay [list $load] [clock_master clkbuf_2] 1 [pin_point $load]
      }
    } elseif {$fine > 0} {
      insert_delay $loads [clock_master clkbuf_2] $fine
    }
    if {$fraction < 1.0} {
      insert_delay $loads [clock_master clkbuf_4] 1
    }
  }
  mark_pads $first $repeater_count
  puts "balance: [llength $timed] groups, $padded padded by [dict size $chains] chains, latest [dict map {clock late} $latest {format %.3f $late}]"
  set ::latest_arrival $latest
}
balance 0.9
balance 1.0

# late pads out, early pads in
# A shared chain's last clkbuf_2 drives several gates, and at 36 fF it took
# 0.38 ns against the 0.23 ns it was given, so a padded group of transform
# store words became the latest of clk_core (runs record 14). The route
# stage's ECO takes such cells out again on the extracted wires; taking
# them out here as well keeps the trees' latest arrival where the
# unpadded trunk puts it.
# A clkbuf_2 ahead of a leaf driver also takes 38 fF off its parent, which
# makes the leaf's siblings earlier, so the arrivals are read again after
# each round.
init_repeater_count
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set clock_state [eco_clock_arrivals {clk_core clk_fir}]
  set changed [remove_late_pads clock_state]
  lappend changed {*}[add_early_pads clock_state $eco_clock_skew $eco_pad_delay]
  if {![llength $changed]} {
    break
  }
}

# reset release delay
# The reset synchronizers stand on the always-on clock, about 3 ns ahead of
# the trees whose registers they release, so every removal check would miss
# by most of that. A chain of delay cells after each synchronizer's output
# (ahead of its fanout tree) takes the difference, less the
# synchronizer's clock-to-output and the fanout tree; the repair after the
# tree mends the rest. The chains switch only at a reset.
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach {sync clock} {
  u_clkrst/u_core_reset clk_core
  u_clkrst/u_cfg_reset clk_cfg
  u_clkrst/u_fir_reset clk_fir
  u_clkrst/u_fir_reset_in_core clk_core
  u_clkrst/u_core_reset_in_fir clk_fir
} {
  set register [$block findInst "$sync/u_sync/q\$_DFF_PN0_"]
  if {$register eq "NULL"} {
    error "reset release delay: no register $sync/u_sync/q"
  }
  set found [clock_arrival [$register findITerm CLK]]
  set short [expr {[dict get $::latest_arrival $clock] - [lindex $found 1] - $reset_path}]
  set count [expr {int($short / 1.05)}]
  # the test-mode multiplexer after the synchronizer drives the reset net
  set output [[output_iterm $register] getNet]
  foreach iterm [$output getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match $sync/* [$inst getName]]} {
      set output [[output_iterm $inst] getNet]
    }
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$count > 0 && [llength $loads]} {
    insert_delay $loads [clock_master dlygate4sd3_1] $count [pin_point [output_iterm $register]]
  }
  puts [format "reset release delay %s: %d dlygate4sd3_1 for %.2f ns" $sync $count $short]
}

# cfg_clk
# The forwarded clock leaves from the ungated clk_cfg net, ahead of the tree.
# Delay in front of its port buffer brings its edge at the pin to the mean
# clock arrival at the AXI4-Lite port registers, so that a master clocked by
# cfg_clk is in phase with them.
set port_buffer [[net_driver [[$block findBTerm cfg_clk] getNet]] getInst]
foreach pass {1 2} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  lassign [cfg_clk_alignment] forwarded mean
  set short [expr {$mean - $forwarded}]
  puts [format "cfg_clk: pin %.3f ns, port registers %.3f ns" $forwarded $mean]
  set long [expr {int($short / 0.85)}]
  set fine [expr {int(round(($short - 0.85 * $long) / 0.22))}]
  if {$long} {
    insert_delay [list [input_iterm $port_buffer]] [clock_master clkdlybuf4s50_1] $long
  }
  if {$fine > 0} {
    insert_delay [list [input_iterm $port_buffer]] [clock_master clkbuf_2] $fine
  }
}
detailed_placement
keep_domains [[odb::dbDoubleProperty_find $block domain_boundary] getValue]
check_placement -verbose

# trunk wires
create_ndr -name clock_double \
  -width [list met3 $trunk_width met4 $trunk_width] \
  -spacing [list met3 $trunk_spacing met4 $trunk_spacing]
# Only the long trunks get the wide rule. Global routing drops the rule from
# one net at a time where it is congested and starts its extra iterations
# again each time, which with 341 ruled nets did not finish in an hour.
set trunks 0
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "NULL" || $driver eq ""} {
    continue
  }
  if {![regexp {clkinv_16|clkbuf_16|dlclkp|u_clock_or|u_root_or} "[[[$driver getInst] getMaster] getName] [[$driver getInst] getName]"]} {
    continue
  }
  set box [$net getTermBBox]
  if {([$box dx] + [$box dy]) / $dbu < $trunk_min_length} {
    continue
  }
  assign_ndr -ndr clock_double -net [$net getName]
  incr trunks
}
puts "trunks: $trunks nets on the double-width rule"

save_stage cts

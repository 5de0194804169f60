source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] reroute.tcl]
source [file join [file dirname [info script]] extract.tcl]
source [file join [file dirname [info script]] sram_loads.tcl]
source [file join [file dirname [info script]] sram_caps.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

# Detailed routing, antenna repair and the timing ECO run in one session: in
# a new session on a routed database the router stopped on pins without
# access points (DRT-1231) on nets that nothing had touched (runs/06), and on
# wires it read as off orthogonal (DRT-1010, runs record 08).
# The ECO times each corner with its own extraction, the kit's maximum rules
# at ss and minimum rules at ff, as sign-off does: with the platform's single
# rules file for both, sign-off's slow corner read 0.56 ns less setup on the
# first routed database, and the margin of 0.40 ns that this asked for still
# left the release run with +0.001 ns in func and 14 slew pins at ss
# (runs record 08). The margins now cover only the changes of routing again.
set eco_setup_margin 0.15
set eco_hold_margin 0.08
# Sign-off holds register clock pins to 150 ps of slew at tt. The ECO times
# ss and ff only; at ss the register clock pins of runs record 10's run15,
# routed and extracted, read 1.40 to 1.78 times their tt slew (397 leaves
# over 80 ps at tt), so 0.2 ns at ss keeps a pin within 143 ps at tt.
set eco_clock_slew 0.2
# An SRAM output within this fraction of its capacitance limit at ss gets
# its load beside the pin (sram_capacitance_near, sram_caps.tcl): run31's
# route stage left dout0[0] of u_fir/u_tap0 at 28.08 fF against 27.56 fF,
# which the timer's violator report did not list (runs record 16).
set sram_cap_margin 0.03

# A clock repeater rebuilt in place as another master with one input and
# one output, on its own nets, under a new name; returns the new instance.
# OpenROAD's replace_cell takes only a master of the same function. The
# name is new because the detailed router, which keeps its design between
# runs in a session, crashed in pin access (signal 11,
# FlexPA::genInstRowPattern) on the next incremental routing when the new
# cell kept the old one's name (run46, runs record 22).
proc rebuild_repeater {inst master} {
  global repeater_count
  set block [ord::get_db_block]
  set input [[input_iterm $inst] getNet]
  set output [[output_iterm $inst] getNet]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set pad [is_pad $inst]
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $master clock_repeater_[incr repeater_count]]
  $new setOrient $orient
  $new setLocation $x $y
  $new setPlacementStatus $status
  [input_iterm $new] connect $input
  [output_iterm $new] connect $output
  if {$pad} {
    odb::dbBoolProperty_create $new clock_pad 1
  }
  return $new
}

# The clkinv_N repeater that drives a leaf, where every load on its net is
# a clkinv_M repeater, or NULL.
proc pairable_parent {driver} {
  set input [input_iterm [$driver getInst]]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return NULL
  }
  set parent [net_driver [$input getNet]]
  if {$parent eq "NULL"} {
    return NULL
  }
  set inst [$parent getInst]
  if {![clock_repeater $inst] || ![regexp {__clkinv_\d+$} [[$inst getMaster] getName]]
      || [input_iterm $inst] eq "NULL" || [[input_iterm $inst] getNet] eq "NULL"} {
    return NULL
  }
  foreach iterm [[$parent getNet] getITerms] {
    if {$iterm ne $parent && (![$iterm isInputSignal] || ![clock_repeater [$iterm getInst]]
        || ![regexp {__clkinv_\d+$} [[[$iterm getInst] getMaster] getName]])} {
      return NULL
    }
  }
  return $parent
}

# Parents of slow leaves rebuilt as buffer pairs. A leaf whose input slew is
# slow hangs on a clkinv_16 parent that drives 5 to 12 clkinv_16 leaves,
# 37.7 fF of pin each, over 250 to 490 um (runs record 21). Each such
# parent, where all its loads are clkinv repeaters, becomes the clkbuf of
# its size and each load the clkbuf of its own: clkbuf_16 takes 7.4 fF at
# its input, so the parent's net loses most of its pin load, and with two
# inversions taken from every path below it no register changes polarity.
# Read on run40's final database with sign-off's tt extraction, renamed to
# the new cells, the 29 parents of the 67 leaves over 140 ps (26 of them
# pairable) took the pins over 150 ps from 131 to 52: a clkbuf_16 drives
# less than a clkinv_16, so leaves with much wire of their own got slower
# (runs record 22). Returns the nets whose pins changed, the leaves whose
# parent could not be paired (a dict as slow_clock_leaves gives), the new
# names of the parents and the renames, old and new name in pairs.
proc pair_parents {leaves} {
  set block [ord::get_db_block]
  set parents {}
  set unpaired [dict create]
  dict for {name driver} $leaves {
    set parent [pairable_parent $driver]
    if {$parent eq "NULL"} {
      dict set unpaired $name $driver
    } elseif {[[$parent getInst] getName] ni $parents} {
      lappend parents [[$parent getInst] getName]
    }
  }
  # A parent that an earlier pair rebuilt, as a parent or as a load, is left
  # as it stands, and so is one with a load rebuilt already: rebuilding
  # either again would leave an odd number of inversions below it.
  set rebuilt {}
  set paired {}
  set renames {}
  set nets {}
  foreach name $parents {
    if {$name in $rebuilt} {
      continue
    }
    set parent_inst [$block findInst $name]
    set net [[output_iterm $parent_inst] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength [lmap inst $loads {expr {[$inst getName] in $rebuilt ? 1 : [continue]}}]]} {
      continue
    }
    lappend nets $net [[input_iterm $parent_inst] getNet]
    foreach inst $loads {
      lappend nets [[output_iterm $inst] getNet]
    }
    foreach inst [list $parent_inst {*}$loads] {
      regexp {__clkinv_(\d+)$} [[$inst getMaster] getName] -> size
      set old [$inst getName]
      set new [[rebuild_repeater $inst [clock_master clkbuf_$size]] getName]
      lappend rebuilt $old $new
      lappend renames [list $old $new]
      if {$old eq $name} {
        lappend paired $new
      }
    }
  }
  return [list $nets $unpaired $paired $renames]
}

# The SPEF files of an extraction (extract_both) read again with the
# renames of pair_parents (flow/spef_pin_rename.py), so that the rebuilt
# cells' nets keep their extracted wires.
set spef_rename_script [file join [file dirname [info script]] spef_pin_rename.py]
proc read_both_renamed {name renames} {
  global stage_dir spef_rename_script
  set list [file join $stage_dir ${name}_renames.txt]
  set file [open $list w]
  foreach pair $renames {
    puts $file [join $pair]
  }
  close $file
  foreach corner {slow fast} {
    set renamed [file join $stage_dir ${name}_paired_$corner.spef]
    puts [exec python3 $spef_rename_script [file join $stage_dir ${name}_$corner.spef] $list $renamed]
    read_spef -corner $corner $renamed
  }
}

# Slow leaves whose parent is a clkbuf repeater, which a split loads by
# 7.4 fF at most (clkbuf_16) and a branch of wire.
proc leaves_below_buffers {leaves} {
  return [dict filter $leaves script {name driver} {
    set input [input_iterm [$driver getInst]]
    set parent [expr {$input eq "NULL" || [$input getNet] eq "NULL" ? "NULL" : [net_driver [$input getNet]]}]
    expr {$parent ne "NULL" && [regexp {__clkbuf_\d+$} [[[$parent getInst] getMaster] getName]]}
  }]
}

open_stage groute
set ::clock_tree_built 1
read_mode flow
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*probe* *lpflow*}
set_dont_use {sky130_fd_sc_hd__*df*_2 sky130_fd_sc_hd__*df*_4}
set block [ord::get_db_block]
puts "placement padding: [set_cell_padding] cells"
# Each stage pads the cells that exist when it starts, so a repair buffer
# that an earlier stage made inside a padded module (u_xform/rebuffer*)
# was placed without padding and, padded here, fails the placement check
# of the first antenna round (run38: three, DPL-0033). Here only the
# synthesized gates keep their padding.
set unpadded {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first "\\" $name] < 0 && [[$inst getMaster] getType] eq "CORE"
      && [regexp {^u_xform/[^/]+$|^u_xform/u_(cos|sin)/|^u_fbank/u_coeffs/} $name]
      && ![regexp {/_\d+_$} $name]} {
    lappend unpadded $name
  }
}
if {[llength $unpadded]} {
  set_placement_padding -instances [get_cells $unpadded] -left 0 -right 0
}
puts "placement padding: [llength $unpadded] cells made by the flow or named in the RTL left unpadded"

# The global route's guides are stored in the database.
# The violations are written every fifth iteration too, so that a route that
# converges slowly shows where.
detailed_route -output_drc [file join $stage_dir route_drc.rpt] -drc_report_iter_step 5 \
  -droute_end_iter 64 -verbose 1
save_stage drouted

# The trunks keep their double-width rule in every detailed routing, in
# each database saved and in each extraction: a routed wire takes its width
# from its net's rule, so with the rule taken off for good (commit 3a245ae)
# the database, the DEF and the GDS held the trunks at 0.3 um, and steps
# under 0.6 um deep left met3 notches that failed sign-off's routing and DRC
# checks (runs record 13: run20 one spot, run22 six). Incremental global
# routing runs without the rule: with it, the antenna repair's global
# routing dropped it from a congested trunk (GRT-0273,
# clock_repeater_2136_net) and then stopped with GRT-0183 (heap underflow in
# 3D maze routing) on a signal net, after 621 diodes on 88 nets, an hour and
# a half into the stage (commit 8e00762, runs record 10). trunk_rules off
# and on (reroute.tcl) bracket each such global routing.
record_trunk_rules
repair_routed_antennas
save_stage routed

# Timing ECO: slew, capacitance, setup and hold misses, judged with
# parasitics extracted from the routed wires (the constraints carry the 5%
# on-chip variation), are repaired, the changed cells legalized, and their
# nets routed again.
extract_both routed
report_route "routed, extracted"

# One ECO round on the extracted database. Nets that repair_design splits
# have no parasitics until they are routed and extracted (EST-0027), so it
# sizes their buffers to pin loads alone: in runs record 09 it put clkbuf_1
# wire buffers on 200 to 300 um runs (2.49 ns of slew, 136 fF). The weakest
# buffers are kept out of the design repair; a second round after routing
# again sizes what is still over its limits on extracted wires. An SRAM
# output over its capacitance limit, which repair does not mend on a macro's
# pin, gets its one load beside the pin again (runs record 09: u_hist
# dout1[1], 43.88 fF at tt behind a repeater 89 um away). Only those pins:
# on the global-routed database 39 SRAM outputs had their load over 50 um
# away, most of them repeaters and registers within their limits.
set eco_weak_buffers {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1
  sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_2}
#
# The clock stage brings the cfg_clk pin's edge to the mean clock arrival at
# the AXI4-Lite port registers on placement estimates; routed and extracted,
# the registers' tree came out later than that by 0.258 ns at ss against the
# limit of 0.25 ns (runs record 10: 0.063 ns at the clock stage). Each round
# measures it again on the extracted wires and puts clkbuf_2 delay, about
# 0.22 ns each at ss as at the clock stage, in front of the cfg_clk port
# buffer. The flow's constraints also clock those registers from scan_clk
# through the OCC, so only clk_cfg's arrivals count, as in the func mode of
# the clock report.
set dbu [$block getDbUnitsPerMicron]
init_repeater_count
proc align_cfg_clk {round} {
  global block
  set alignment [cfg_clk_alignment clk_cfg]
  if {![llength $alignment]} {
    error "route: no arrival of cfg_clk or at the AXI4-Lite port registers"
  }
  lassign $alignment forwarded mean count
  puts [format "eco round %d: cfg_clk pin %.3f ns, mean of %d AXI4-Lite port registers %.3f ns" $round $forwarded $count $mean]
  set fine [expr {int(round(($mean - $forwarded) / 0.22))}]
  if {$fine > 0} {
    set port_buffer [[net_driver [[$block findBTerm cfg_clk] getNet]] getInst]
    insert_delay [list [input_iterm $port_buffer]] [clock_master clkbuf_2] $fine
    puts "eco round $round: $fine clkbuf_2 in front of the cfg_clk port buffer"
  }
}
proc eco_round {round} {
  global block design_margin eco_setup_margin eco_hold_margin eco_weak_buffers
  global sram_load_offset sram_cap_margin
  set before [placement_snapshot]
  # SRAM outputs are read on the extracted wires, before repair: a net that
  # the repairs below change is then timed on estimated wires, and in run33's
  # second round (runs record 17) the reading after repair listed no pin
  # where the extracted wires had u_fir/u_tap0 dout0[0] at 28.08 fF.
  set sram_pins [sram_capacitance_near $sram_cap_margin]
  puts "eco round $round: SRAM outputs within [expr {round($sram_cap_margin * 100)}]% of their capacitance limit or over it: $sram_pins"
  trunk_rules off
  global_route -start_incremental
  align_cfg_clk $round
  # Clock leaves that drive a register clock pin over eco_clock_slew at ss.
  # In the first round their parents are rebuilt as buffer pairs
  # (pair_parents, above), and the leaves whose parent cannot be
  # paired are split in two. A split puts a copy of the leaf driver on its
  # parent net: in run22 the rounds split 38, 46 and 50 leaves below
  # clkinv_16 parents, the parents' inputs reached 2.1 ns of slew, and hold
  # went to -0.44 ns on the stage's own extraction (runs record 13). Later
  # rounds split only leaves whose parent is a buffer, whose input takes a
  # fifth of a clkinv_16's (runs record 22).
  global eco_clock_slew eco_clock_skew eco_pad_delay
  set leaves [slow_clock_leaves $eco_clock_slew]
  set leaf_nets {}
  if {$round == 1} {
    lassign [pair_parents $leaves] pair_nets leaves paired renames
    lappend leaf_nets {*}[lmap net $pair_nets {$net getName}]
    puts "eco round $round: [llength $paired] parents of clock leaves over $eco_clock_slew ns rebuilt as buffer pairs: $paired"
    if {[llength $renames]} {
      read_both_renamed routed $renames
    }
  }

  # balancing of clk_core and clk_fir, read after the pairs, whose nets
  # keep their extraction, and ahead of the splits, whose new nets have no
  # parasitics and would read early
  set clock_state [eco_clock_arrivals {clk_core clk_fir}]
  lappend leaf_nets {*}[remove_late_pads clock_state]
  lappend leaf_nets {*}[add_early_pads clock_state $eco_clock_skew $eco_pad_delay]

  # leaf splits, on the leaves whose driver the balancing left in place
  set leaves [dict filter $leaves script {name driver} {
    set net [$block findNet $name]
    expr {$net ne "NULL" && [net_driver $net] ne "NULL" && [clock_repeater [[net_driver $net] getInst]]}
  }]
  dict for {name driver} $leaves {
    dict set leaves $name [net_driver [$block findNet $name]]
  }
  if {$round > 1} {
    set leaves [leaves_below_buffers $leaves]
  }
  lappend leaf_nets {*}[lmap net [split_leaves $leaves] {$net getName}]
  puts "eco round $round: [dict size $leaves] clock leaves over $eco_clock_slew ns split: [dict keys $leaves]"
  set_dont_use $eco_weak_buffers
  repair_design -slew_margin $design_margin -cap_margin $design_margin -verbose
  unset_dont_use $eco_weak_buffers
  repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -verbose
  repair_timing -hold -hold_margin $eco_hold_margin -verbose
  if {[llength $sram_pins]} {
    puts "eco round $round: [move_sram_loads 0 $sram_load_offset $sram_pins] SRAM output loads moved"
  }
  legalize_changed $before

  # nets of new, resized or moved cells lose their wires and are routed again
  set changed 0
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach name $leaf_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco round $round: $changed cells new, resized or moved; [dict size $nets] nets routed again"
  # Incremental global routing keeps the guides of every routed net and
  # reroutes only these. Where it leaves overflow it widens the set with the
  # nets through the overflowed edges, up to 30 times: on run17's routed
  # database, 2,459 nets to route again ran for over 90 minutes that way,
  # and ended in 7 minutes with the overflow allowed (runs record 12). The
  # detailed router, which judges the real tracks, then takes the few
  # overflowed edges.
  global_route -end_incremental -allow_congestion -verbose
  trunk_rules on
  route_again
  set left [repair_routed_antennas]
  global_connect
  check_supplies
  # Nets still over the antenna rules are listed and the stage goes on:
  # sign-off's antenna check judges the final database and fails on them.
  # Stopping here lost run19's whole route stage, two and a half hours, on
  # 2 nets (runs record 12).
  if {$left > 0} {
    global stage_dir
    check_antennas -verbose -report_file [file join $stage_dir antenna_eco$round.rpt]
    puts "route: eco round $round leaves $left nets over the antenna rules (antenna_eco$round.rpt); sign-off's antenna check will fail on them"
  }
}
# Slew and capacitance misses, SRAM outputs near or over their limit,
# setup or hold below zero on the stage's extraction, and slow clock leaves
# below a buffer: each asks for another round. In run31 (runs record 16)
# the rounds stopped after the first with setup at -0.12 ns here and no
# electrical miss counted, and sign-off found setup at -0.075 ns and one
# SRAM output over its limit.
proc eco_misses {} {
  global eco_clock_slew sram_cap_margin
  set slow [slow_clock_leaves $eco_clock_slew]
  set leaves [dict size [leaves_below_buffers $slow]]
  puts "clock leaves over $eco_clock_slew ns: [dict size $slow], $leaves of them below a buffer (split in the next round)"
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set sram [llength [sram_capacitance_near $sram_cap_margin]]
  # the timer returns seconds
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  puts [format "eco misses: %d slew or capacitance, %d SRAM outputs near their limit, setup %.3f ns, hold %.3f ns" $electrical $sram $setup $hold]
  return [expr {$electrical + $sram + ($setup < 0.0) + ($hold < 0.0) + $leaves}]
}

eco_round 1
check_antennas -report_file [file join $stage_dir antenna.rpt]
save_stage route

# Slack, slew and capacitance after routing again. The extraction comes
# after the database is saved: OpenRCX reorders each net's wires as it
# extracts, and a database saved after it carried 2,038 met3 shapes under the
# minimum area into sign-off's routing check (the release run's final
# database, extracted and written again; runs record 09). A second round
# routes its nets again after the extraction, as the first round does, and
# the release run passed the routing check with that order; the database is
# saved again only after that routing.
extract_both eco
report_route "routed again, extracted"
set misses [eco_misses]
puts "misses after round 1: $misses"
# Up to two more rounds while misses remain.
for {set round 2} {$misses > 0 && $round <= 3} {incr round} {
  eco_round $round
  check_antennas -report_file [file join $stage_dir antenna.rpt]
  save_stage route
  extract_both eco$round
  report_route "round $round, extracted"
  set misses [eco_misses]
  puts "misses after round $round: $misses"
}

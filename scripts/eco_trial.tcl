foreach script {load reroute extract sram_loads sram_caps clock_tree} {
  source [file join [file dirname [info script]] .. flow $script.tcl]
}

# Trial of a timing ECO stage on the routed database, in its own session
# (runs record 16). It is not part of the flow: on run31's route.odb its
# detailed routing, in a new session, stalled at 492 violations (451 met3
# spacing, 35 shorts) from the 1st to the 64th iteration, as in runs
# record 14, so a stage after the route stage cannot route. The repairs
# it aimed at moved into the route stage's rounds (route.tcl, eco_misses).
# The trial ran an earlier form of this script, which read the SRAM outputs
# through the timer's violator report and listed none; this form, with
# sram_capacitance_near, was not run.
#
# What the trial found on run31's route.odb: with the route stage's
# parasitics read, setup was -0.12 ns at ss and one resized cell took it to
# +0.196 ns on the same reading; with an extraction in the session before
# routing, detailed routing stopped on 178 wires it read as not orthogonal
# (DRT-1010), which the route stage's parasitics avoid.
#
# Usage: FLOW_BUILD=<folder with anc/route.odb and the route stage's last
# eco*_slow.spef and eco*_fast.spef> and the flow's library variables set:
#   openroad -no_init -exit -threads 8 scripts/eco_trial.tcl

set eco_setup_margin 0.10
set eco_hold_margin 0.02
# An SRAM output within this fraction of its capacitance limit at ss gets
# its load beside the pin: run31's route stage left dout0[0] of u_fir/u_tap0
# at 28.08 fF against 27.56 fF.
set sram_cap_margin 0.03


open_stage route
set ::clock_tree_built 1
read_mode flow
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*probe* *lpflow*}
set_dont_use {sky130_fd_sc_hd__*df*_2 sky130_fd_sc_hd__*df*_4}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]
record_trunk_rules

# The route stage saves its database before the extraction of its last ECO
# round (route.tcl); that round's parasitics files are the newest pair no
# older than the database.
proc route_stage_parasitics {} {
  global stage_dir
  set saved [file mtime [file join $stage_dir route.odb]]
  foreach name {eco3 eco2 eco} {
    set fresh 1
    foreach corner {slow fast} {
      set spef [file join $stage_dir ${name}_$corner.spef]
      if {![file exists $spef] || [file mtime $spef] < $saved} {
        set fresh 0
      }
    }
    if {$fresh} {
      return $name
    }
  }
  error "eco: no parasitics files of the route stage's last round beside route.odb"
}
set parasitics [route_stage_parasitics]
puts "eco: the route stage's parasitics $parasitics"
read_both $parasitics
report_route "route stage's database, its own extraction ($parasitics)"

set before [placement_snapshot]
trunk_rules off
global_route -start_incremental
set sram_pins [sram_capacitance_near $sram_cap_margin]
puts "eco: SRAM outputs within [expr {round($sram_cap_margin * 100)}]% of their capacitance limit or over it: $sram_pins"
if {[llength $sram_pins]} {
  puts "eco: [move_sram_loads 0 $sram_load_offset $sram_pins] SRAM output loads moved"
}
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose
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
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changed cells new, resized or moved; [dict size $nets] nets routed again"
if {$changed == 0} {
  puts "eco: nothing to change"
}
global_route -end_incremental -allow_congestion -verbose
trunk_rules on

# Wires that detailed routing reads as not orthogonal (DRT-1010) are taken
# off their nets, which are routed again, up to three times; route_again
# then routes with its own handling of pins without access points.
proc route_eco {} {
  global stage_dir
  set block [ord::get_db_block]
  for {set try 1} {$try <= 3} {incr try} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc [file join $stage_dir eco_drc.rpt] \
      -droute_end_iter 64 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set names [lsort -unique [lmap {- name} [regexp -all -inline {DRT-1010\] Unsupported non-orthogonal wire [^\n]* on net (\S+)} $output] {string map {\\ {}} $name}]]
    if {![llength $names]} {
      puts "eco: detailed routing stopped ($message); route_again takes it"
      route_again
      return
    }
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: DRT-1010 names net $name, which the database does not hold"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: [llength $names] nets with wires read as not orthogonal (DRT-1010) taken off and routed again (try $try)"
  }
  error "eco: wires read as not orthogonal after three tries"
}
route_eco
set left [repair_routed_antennas]
global_connect
check_supplies
check_antennas -report_file [file join $stage_dir antenna_eco_stage.rpt]
if {$left > 0} {
  puts "eco: $left nets over the antenna rules (antenna_eco_stage.rpt); sign-off's antenna check will fail on them"
}
save_stage eco

# the stage's result on its own extraction, after the save (route.tcl says
# why the extraction comes after it)
extract_both eco_out
report_route "ECO stage, extracted"
puts "eco: SRAM outputs near or over their capacitance limit after the stage: [sram_capacitance_near $sram_cap_margin]"

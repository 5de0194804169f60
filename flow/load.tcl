source [file join [file dirname [info script]] settings.tcl]

proc read_views {{corners {slow fast}}} {
  global tech_lef cell_lef macro_lefs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ::${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc open_stage {name {corners {slow fast}}} {
  global stage_dir platform_dir
  read_views $corners
  read_db [file join $stage_dir $name.odb]
  source $platform_dir/setRC.tcl
}

proc save_stage {name} {
  global stage_dir
  file mkdir $stage_dir
  write_db [file join $stage_dir $name.odb]
}

# A name in the constraints that matches nothing stops the flow.
proc read_mode {mode} {
  global sdc_dir
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc_dir/$mode.sdc} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
  if {[regexp -line {^.*STA-\d+.* not found.*$} $output line]} {
    error "$mode.sdc: $line"
  }
}

# Every cell's supply pins must be on VDD or VSS.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {[incr open] <= 10} {
          puts "  [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are not connected"
  }
}

# A measurement script's timing set-up: the database named by ODB at the
# given corners, the mode's constraints with the tree's propagated clocks,
# and the parasitics. SPEF names extracted parasitics and must exist;
# without it they are estimated from placement, with the trunk wire for every
# net when estimate is trunk (estimate_parasitics -placement takes every
# net's wire from the signal setting and ignores set_wire_rc -clock) or with
# the platform's wire settings when it is platform. The caller's name starts
# each message; a missing file stops the script with exit 1.
proc open_clocked {caller corners mode estimate} {
  global platform_dir trunk_resistance trunk_h_capacitance trunk_v_capacitance
  if {![info exists ::env(ODB)]} {
    puts "$caller: ODB is not set"
    exit 1
  }
  read_views $corners
  read_db $::env(ODB)
  source $platform_dir/setRC.tcl
  set ::clock_tree_built 1
  read_mode $mode
  set_propagated_clock [all_clocks]
  if {[info exists ::env(SPEF)]} {
    if {![file exists $::env(SPEF)]} {
      puts "$caller: no parasitics file $::env(SPEF)"
      exit 1
    }
    read_spef $::env(SPEF)
    puts "$caller: parasitics from $::env(SPEF)"
    return
  }
  if {$estimate eq "trunk"} {
    foreach kind {-signal -clock} {
      set_wire_rc $kind -h_resistance $trunk_resistance -h_capacitance $trunk_h_capacitance \
        -v_resistance $trunk_resistance -v_capacitance $trunk_v_capacitance
    }
  } elseif {$estimate ne "platform"} {
    error "open_clocked: estimate must be trunk or platform"
  }
  estimate_parasitics -placement
  puts "$caller: parasitics estimated from placement ($estimate wire)"
}

# Placement padding, set in every stage that legalizes. conb_1 beside some
# cells breaks npc.2. The transform's own logic (outside its multiplier and
# word store) and the twiddle and filterbank coefficient ROMs are small
# cells with many short nets packed closely: in run37 five such
# clusters held 1,015 of the 1,245 detailed-routing violations left after
# the 5th iteration (met1 shorts and spacing, counted in 100 um squares);
# run35's later iterations had run at one or two threads. One site each side
# spreads those 5,100 cells for about 13,000 um2; registers, whose names the
# timer's patterns would read as escapes, are left out.
proc set_cell_padding {} {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string first "\\" $name] >= 0 || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    if {[regexp {^u_xform/[^/]+$|^u_xform/u_(cos|sin)/|^u_fbank/u_coeffs/} $name]} {
      lappend names $name
    }
  }
  set_placement_padding -instances [get_cells $names] -left 1 -right 1
  return [llength $names]
}

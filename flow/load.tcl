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

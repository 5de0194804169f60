source [file join [file dirname [info script]] domains.tcl]

# SRAM outputs: an output pin whose one load (antenna diodes aside) stands
# farther than reach um away gets that cell moved offset um outside the
# macro edge nearest the pin. Cells moved right onto the pins crowded the
# routing cells along the macro edges (global-route overflow on four read
# data nets). A register that would come into a die corner stays, and a
# buffer goes beside the pin instead. With a list of pin names, only those
# pins are looked at. The caller legalizes. Returns the number of cells moved.
proc move_sram_loads {reach offset {only {}}} {
  global sram_load_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {[llength $only] && "[$inst getName]/[[$iterm getMTerm] getName]" ni $only} {
        continue
      }
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        if {$load ne $iterm && ![string match *diode* [[[$load getInst] getMaster] getName]]} {
          lappend loads $load
        }
      }
      if {[llength $loads] != 1} {
        continue
      }
      lassign [$iterm getAvgXY] - x y
      lassign [[lindex $loads 0] getAvgXY] - load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) < $reach * $dbu} {
        continue
      }
      set step [expr {round($offset * $dbu)}]
      set distances [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
      switch [lsearch $distances [tcl::mathfunc::min {*}$distances]] {
        0 { set y [expr {[$box yMin] - $step}] }
        1 { set y [expr {[$box yMax] + $step}] }
        2 { set x [expr {[$box xMin] - $step}] }
        3 { set x [expr {[$box xMax] + $step}] }
      }
      set load [[lindex $loads 0] getInst]
      if {[[$load getMaster] isSequential] && [in_die_corner $x $y]} {
        insert_buffer -buffer_cell $sram_load_buffer -net [[$iterm getNet] getName] \
          -buffer_name sram_read_buffer -net_name sram_read_data
        foreach pin [[$iterm getNet] getITerms] {
          if {$pin ne $iterm} {
            set load [$pin getInst]
          }
        }
      }
      puts "sram output [$inst getName]/[[$iterm getMTerm] getName]: [$load getName] moved beside the pin"
      $load setLocation $x $y
      incr moved
    }
  }
  return $moved
}

# SRAM output pins over their capacitance limit at any loaded corner, read
# from the timer's violator report.
proc sram_capacitance_misses {} {
  set block [ord::get_db_block]
  utl::teeStringBegin
  report_check_types -max_capacitance -violators
  set report [utl::teeStringEnd]
  set pins {}
  foreach line [split $report \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set pin [lindex $line 0]
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock] && $pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}

# SRAM output pins whose net, on the slow corner's parasitics, comes within
# the margin of the SRAM Liberty's max_capacitance or over it. The timer's
# violator report (sram_capacitance_misses, sram_loads.tcl) did not list u_fir/u_tap0
# dout0[0] at 28.08 fF in run31's route stage or in a new session on its
# database, where its report of the worst pin shows it over the limit
# (runs record 16), so each net is read here.
proc sram_capacitance_near {margin} {
  set limit {}
  foreach lib $::env(ADDITIONAL_LIBS) {
    set file [open $lib]
    foreach {- value} [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} [read $file]] {
      lappend limit [expr {$value * 1000.0}]
    }
    close $file
  }
  if {![llength $limit]} {
    error "sram loads: no max_capacitance in the SRAM Liberty files ($::env(ADDITIONAL_LIBS))"
  }
  set limit [tcl::mathfunc::min {*}$limit]
  set_cmd_units -capacitance fF
  set pins {}
  set read 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      utl::redirectStringBegin
      report_net -corner slow -digits 3 [[$iterm getNet] getName]
      set report [utl::redirectStringEnd]
      if {![regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $report -> low high]} {
        set_cmd_units -capacitance pF
        error "sram loads: no total capacitance for [[$iterm getNet] getName]"
      }
      incr read
      if {$high >= $limit * (1.0 - $margin)} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        puts [format "sram loads: %s/%s %.2f fF against %.2f fF" [$inst getName] [[$iterm getMTerm] getName] $high $limit]
      }
    }
  }
  set_cmd_units -capacitance pF
  if {$read == 0} {
    error "sram loads: no SRAM output net read"
  }
  return $pins
}

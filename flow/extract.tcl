# Extraction of one interconnect corner (max, nom or min) with the kit's own
# rules: the platform's rules file holds a single corner. The platform's
# technology LEF gives the cut layers no resistance, so they take the kit's
# values for that corner first. The views and the route stage's ECO use it.
proc extract_corner {rc spef} {
  set tech [ord::get_db_tech]
  set file [open [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd techlef sky130_fd_sc_hd__$rc.tlef]]
  set layer NULL
  foreach line [split [read $file] \n] {
    if {[regexp {^LAYER (\S+)} $line -> name]} {
      set layer [$tech findLayer $name]
    } elseif {[regexp {^\s*RESISTANCE ([0-9.]+) ;} $line -> ohms] && $layer ne "NULL" && [$layer getType] eq "CUT"} {
      $layer setResistance $ohms
    }
  }
  close $file
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] <= 0} {
      error "cut layer [$layer getName] has no resistance"
    }
  }
  define_process_corner -ext_model_index 0 $rc
  extract_parasitics -ext_model_file [file join $::env(PDK_ROOT) sky130A libs.tech openlane rules.openrcx.sky130A.$rc.calibre]
  write_spef $spef
}

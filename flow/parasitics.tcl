source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] extract.tcl]

set corner $::env(CORNER)
set typical_libs $::env(TYPICAL_LIB_FILES)
set views $::env(VIEWS)
open_stage final [list $corner]
extract_corner [dict get {slow max typical nom fast min} $corner] [file join $views anc_$corner.spef]

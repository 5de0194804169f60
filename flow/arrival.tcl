source [file join [file dirname [info script]] load.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set typical_libs $::env(TYPICAL_LIB_FILES)
set views $::env(VIEWS)
open_stage final [list $corner]
read_spef [file join $views anc_$corner.spef]

# mean clock arrival
# The mode's own constraints measure each clock's mean arrival at its
# registers on the routed trees, and the stand-alone constraints take the
# figures as numbers.
set ::clock_tree_built 1
read_mode $mode
set arrivals {}
foreach clock [all_clocks] {
  set name [get_property $clock full_name]
  dict set arrivals $name [format %.3f [mean_clock_arrival $name]]
}
file mkdir [file join $views work]
set file [open [file join $views work arrival_${mode}_$corner.txt] w]
puts $file $arrivals
close $file
puts "arrivals in $mode at $corner: $arrivals"

source [file join [file dirname [info script]] load.tcl]

# One corner a session: with several corners loaded the fast view would take
# the slow clock-to-output and hide hold misses at the top.
set corner $::env(CORNER)
set views [file join $build_dir views]
file mkdir $views
open_stage final [list $corner]
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]

# parasitics from the platform's extraction rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $views anc_$corner.spef]
read_spef [file join $views anc_$corner.spef]

# timing view, from constraints without the ports' driving cells
set_drive 0 [all_inputs]
write_timing_model -library_name anc_$corner -cell_name anc [file join $views anc_$corner.lib]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views anc.lef]
  write_verilog [file join $views anc.v]
}

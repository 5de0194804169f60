source [file join [file dirname [info script]] load.tcl]

# One corner a session: with several corners loaded the fast view would take
# the slow clock-to-output and hide hold misses at the top.
set corner $::env(CORNER)
set typical_libs $::env(TYPICAL_LIB_FILES)
set views $::env(VIEWS)
open_stage final [list $corner]
read_spef [file join $views anc_$corner.spef]

# The func constraints without the ports' driving cells, which would
# otherwise count the clock ports' driving cell into every arc.
set constraints [file join $views work model_func.sdc]
utl::teeStringBegin
set failed [catch {read_sdc $constraints} message]
set output [utl::teeStringEnd]
if {$failed} {
  error $message
}
if {[regexp -line {^.*STA-\d+.* not found.*$} $output line]} {
  error "$constraints: $line"
}

# clk_cfg is clk_core divided by two inside the block, which a model can't
# express, so its registers and cfg_clk are modelled on clk_core. With the
# generated clocks kept, the model has no arc on the AXI4-Lite pins and
# relates cfg_clk to itself.
delete_generated_clock [get_clocks {cfg_clk clk_cfg}]

write_timing_model -library_name anc_$corner -cell_name anc [file join $views anc_$corner.lib]

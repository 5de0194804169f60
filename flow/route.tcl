source [file join [file dirname [info script]] load.tcl]

# Detailed routing on the global route's guides, saved as drouted; the
# antenna stage (antennas.tcl) and the timing ECO stage (eco.tcl) follow,
# each in a session of its own so that each can run again from the last.

open_stage groute
set ::clock_tree_built 1
read_mode flow
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*probe* *lpflow*}
set_dont_use {sky130_fd_sc_hd__*df*_2 sky130_fd_sc_hd__*df*_4}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# The global route's guides are stored in the database.
detailed_route -output_drc [file join $stage_dir route_drc.rpt] -droute_end_iter 64 -verbose 1
save_stage drouted

source [file join [file dirname [info script]] load.tcl]

open_stage groute
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The global route's guides are stored in the database.
detailed_route -output_drc [file join $stage_dir route_drc.rpt] -droute_end_iter 64 -verbose 1
check_antennas -report_file [file join $stage_dir antenna.rpt]
save_stage route

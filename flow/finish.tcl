source [file join [file dirname [info script]] load.tcl]

open_stage route

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# views
save_stage final
write_def [file join $stage_dir final.def]
write_verilog [file join $stage_dir final.v]
write_verilog -include_pwr_gnd [file join $stage_dir final_pg.v]

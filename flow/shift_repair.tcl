source [file join [file dirname [info script]] load.tcl]

# Shift-mode repair after the tree
# The flow's constraints time scan_clk only up to the cfg gate, where the
# generated clk_cfg stops it, so the shift paths from the fir tree into the
# clk_cfg tree (the fir-to-core gray-code synchronizers) go untimed in the
# flow; sign-off's shift mode found them missing hold by up to 0.076 ns at ff
# (runs record 08). A generated clock that carried scan_clk on through the
# gate took the slow corner's latency up to the gate at the fast corner too
# (1.94 ns of hold instead of 0.08) with both corners loaded. This stage
# times sign-off's own shift constraints, in which the gate passes scan_clk,
# and repairs their hold and setup ahead of the flow mode's repair at global
# routing, which cannot see these paths and so leaves the added delay alone.
# The hold margin is the flow's own: at 0.15 ns this stage found 1,436
# endpoints (the shift paths that the flow had brought to 0.10 ns) and added
# 1,410 buffers; at 0.10 it found the 32 synchronizer paths and added 32
# (trial on the placement of runs record 08, runs record 09). Setup in shift
# had 0.25 ns there; its margin only guards the reset and scan port paths.
set shift_hold_margin $hold_margin
set shift_setup_margin 0.10

open_stage repair
set ::clock_tree_built 1
read_mode shift
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*probe* *lpflow*}
set_dont_use {sky130_fd_sc_hd__*df*_2 sky130_fd_sc_hd__*df*_4}
estimate_parasitics -placement

proc report_shift {label} {
  puts "== $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay min -group_path_count 10 -format end
}
report_shift "shift, after the tree"
repair_timing -setup -setup_margin $shift_setup_margin -skip_last_gasp -verbose
repair_timing -hold -hold_margin $shift_hold_margin -verbose

puts "placement padding: [set_cell_padding] cells"
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_shift "shift, repaired"
save_stage shift

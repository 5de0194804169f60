source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] sram_loads.tcl]
source [file join [file dirname [info script]] fanout_tree.tcl]
source [file join [file dirname [info script]] domains.tcl]

open_stage global
read_mode flow
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use {*probe* *lpflow*}

# scan chains
source [file join [file dirname [info script]] stitch.tcl]

# clock gates
# The wrappers instantiate the smallest gates. Every gate drives a tree, and
# the OCC gates a wire to the OR, so all of them take the four-times size.
set db [ord::get_db]
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^sky130_fd_sc_hd__(s?dlclkp)_[12]$} [$master getName] -> gate]} {
    $inst swapMaster [$db findMaster sky130_fd_sc_hd__${gate}_4]
    incr resized
  }
}
puts "clock gates: $resized resized to drive strength 4"

# tie cells
# One tie output used to serve constant pins across the west half (a 4,250 um
# net in the first routed pass). Every constant pin gets a tie cell of its own
# beside it.
foreach port {HI LO} {
  repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/$port
}

# fanout trees
# Resets, scan_en and wide enables get placement-aware trees before repair.
build_fanout_trees $fanout_limit $fanout_leaf_buffer $fanout_trunk_buffer
global_connect

# repair
# The flow constraints leave scan_en and test_mode free, so their loads are
# seen. Registers keep their size in the second pass: resizing one changes a
# pin on its gated clock net, whose thousand-pin estimate is rebuilt each
# time, which took repair past an hour. A register with a heavy load gets a
# buffer.
repair_design
set_dont_use {sky130_fd_sc_hd__*df*_2 sky130_fd_sc_hd__*df*_4}
estimate_parasitics -placement
repair_design -verbose
# SRAM outputs
# An output pin that drives its one cell over a long wire (two u_hist read
# data pins were over their 27.6 fF in the first routed pass, with antenna
# diodes on the wire) gets that cell moved beside the pin
# (flow/sram_loads.tcl).
set at_pins [move_sram_loads $sram_load_reach $sram_load_offset]
puts "sram outputs: $at_pins loads moved beside their pins"

puts "placement padding: [set_cell_padding] cells"
detailed_placement
keep_domains [[odb::dbDoubleProperty_find [ord::get_db_block] domain_boundary] getValue]
check_placement -verbose
estimate_parasitics -placement
global_connect
report_design_area

save_stage place

# paths
set project_dir [file normalize [file join [file dirname [info script]] ..]]
set build_dir $::env(FLOW_BUILD)
set stage_dir [file join $build_dir anc]
set netlist $::env(NETLIST)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set macro_lefs $::env(ADDITIONAL_LEFS)
set slow_libs $::env(SLOW_LIB_FILES)
set fast_libs $::env(FAST_LIB_FILES)
set sdc_dir $project_dir/constraints
set threads 4

# floorplan
set utilization 0.46
set aspect 1.3
set die_margin 10.0
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set row_inset 50.0
set channel 60.0
set edge_strip 60.0
set axi_gap 200.0
set macro_halo 5.0
set mouth_depth 40.0
# No register stands within this of a die corner, which the clock trunks
# would reach last. Other cells may, so that the corner SRAMs' read data
# pins get their loads beside them.
set corner_keepout 300.0
set pin_pitch 1.38
set clock_pin_spacing 13.8

# power grid
set rail_width 0.48
set met4_width 1.6
set met4_pitch 27.14
set met4_offset 13.57
set met5_width 1.6
set met5_pitch 27.2
set met5_offset 13.6

# placement
set place_density 0.5
set root_inset 20.0
# An SRAM output whose one load stands farther than this is given the load
# beside the pin. At 100 um, u_hist dout1[29] drove a repeater 75 um away
# and an antenna diode, 27.82 fF against its 27.56 fF at tt, which the route
# stage's repair does not mend on a macro's pin (runs record 08).
set sram_load_reach 50.0
set sram_load_offset 20.0
set sram_load_buffer sky130_fd_sc_hd__buf_4
set root_offset 30.0
set clock_port_buffer clkbuf_2
set fanout_limit 100
set fanout_leaf_buffer sky130_fd_sc_hd__buf_6
set fanout_trunk_buffer sky130_fd_sc_hd__buf_12
set signal_layers {met1 met4}
# Clock nets on met3 and met4 only: the double-width rule covers those two,
# and the release run's trunks took minimum-width met2 for their vertical
# runs (about 0.9 ohm/um against 0.078 for the wide wire), which put the
# routed core insertion 0.73 ns over the clock stage's estimate. At global
# routing met3 and met4 alone gave 4.511 ns against 4.638 and no overflow
# (runs record 08).
set clock_layers {met3 met4}

# clock tree
# Trunk wires are 0.6 um wide and spaced: the kit's 0.047 ohm/sq gives half
# the resistance of a minimum wire, and the minimum wire's correlated
# capacitance stands for the wider, sparser one.
set trunk_width 0.6
set trunk_spacing 0.6
set trunk_resistance 7.83e-05
set trunk_h_capacitance 2.14962e-04
set trunk_v_capacitance 1.48128e-04
set trunk_driver clkinv_16
set trunk_buffer clkbuf_16
set trunk_masters {clkinv_16}
set trunk_step 1200
set trunk_cluster 16
# Sinks this close to a root gate, among them the gates moved onto the ring,
# hang on buffers beside it instead of going out along the trunk and back.
set root_local 250
set spread_sinks 90
set spread_span 1200
set root_reach 900
set gate_ring 150
# Under the fir root gate the deepest gates, at most critical_count of them
# and within critical_stages of the deepest, hang on the root gate directly,
# this far from it. Under the core root gate the latest registers hang on
# the trunk (the transform store's word gates), and direct gates there only
# loaded the root gate (runs record 07).
set critical_roots {u_clkrst/u_fir_occ/u_root_or/u_or}
set critical_stages 1
set critical_count 3
set critical_ring 20
set trunk_min_length 1000
# Leaves of up to 21 registers. At 40 the transform store's words needed one
# buffer each instead of five, but sign-off on the routed database then found
# 3,881 register clock pins over 150 ps of slew at tt (worst 1.25 ns, a
# leaf of 39 registers over 734 um).
set leaf_cluster 21
set leaf_masters {clkinv_16}
# A unit gate whose registers lie close drives one clkbuf_16 for each
# cluster of them instead of a tree of clkinv_16, whose 38 fF input made
# the gate itself take 0.51 to 0.55 ns at ss on the latest paths (runs
# record 14); a clkbuf_16 loads it with 7.5 fF. Loads are estimates in fF,
# register clock pins at 1.8 fF and wire at 0.2 fF/um over the bounding
# box of a cluster and its driver, grown with the square root of the
# count. A clkbuf_16 at 80 fF switches in about 0.10 ns at tt and the gate
# at 60 fF in about 0.5 ns at ss; where the registers alone come to 25 fF
# the gate drives them itself (0.10 ns at tt).
set leaf_pin_cap 1.8
set leaf_buffer_cap 7.5
set leaf_wire_cap 0.2
set leaf_load_limit 80
set leaf_gate_limit 60
set leaf_direct_limit 25
# A leaf whose register clock pins are over the split limit (below) is
# split in two: a copy takes half of the registers, and each of the two
# stands at the old leaf's place, or leaf_reach short of its registers'
# centroid if they lie further. Leaves that stood 600 to 940 um from their registers (the core
# side of the crossings) read 180 to 190 ps at tt on the global-routed
# database of commit 56b7394.
set leaf_reach 300
# The repair stage after the tree splits, on placement estimates, every leaf
# whose register clock pins read over this at ss (ns). Sign-off holds them to
# 150 ps at tt; routed, the pins read 1.40 to 1.78 times their tt slew at
# ss (210 ps at least for 150), and leaves of over 300 um 1.1 to 1.3 times
# their estimate (runs record 11), so 0.16 ns. The route stage's ECO
# splits what still reads over 0.2 ns on the extracted wires: in run17 it
# split 80 leaves there, and the incremental global routing of the round
# then ran for over an hour.
set clock_split_slew 0.16
set balance_margin 0.15
set balance_aim 0.05
set balance_share 100
# clock-to-output, multiplexer and fanout tree of a reset synchronizer's
# output at ss, ahead of its release delay chain
set reset_path 0.6
set insertion_limit 3.8
set skew_limit 0.6
set cfg_clk_alignment_limit 0.25
# Sign-off holds each domain's skew to 0.6 ns at ss. run20's route read the
# core domain at 3.753 to 4.349 ns on the ECO's extraction, and sign-off at
# 3.754 to 4.371 ns (runs record 13), so the clock stage and the route ECO
# balance to 0.5 ns. A clkbuf_2 on one load takes about 0.22 ns at ss, as in
# front of the cfg_clk port buffer.
set eco_clock_skew 0.5
set eco_pad_delay 0.22

# timing repair
# Margins for repair after the tree and at global routing. Sign-off on the
# first routed database read 0.45 ns less setup than the global route's
# estimate on a few paths, and found slew and capacitance misses on nets that
# repair had left just under their limits. A hold margin of 0.15 ns took
# 1,784 hold buffers against 414 at 0.10; the few hold misses left after
# routing go to the timing ECO.
set setup_margin 0.30
set hold_margin 0.10
set design_margin 20

# routing
set fill_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}


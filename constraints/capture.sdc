# test mode: OCC pulse control runs, root gates open, reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]
# capture: the OCCs take the functional branch
set_case_analysis 0 [get_ports scan_en]
# At-speed patterns never pulse a reset. In test mode the reset pins reach
# every register and clock gate enable through the synchronizer bypass, so
# they are held released here rather than left as unclocked sources.
set_case_analysis 1 [get_ports {rst_core_n rst_fir_n}]

# The two capture pulses are consecutive edges of the functional clock that
# the OCC lets through its functional gate, so launch and capture lie one
# functional period apart, exactly as in func. Both domains are timed in one
# mode with test_occ_sel left free, which covers a pattern of either domain.
# clk_cfg gets one pulse in a core pattern, on the second clk_core pulse, and
# its divided clock with the clk_core edge before it covers that pair.
source [file join [file dirname [info script]] at_speed.sdc]

# The shift gates are enabled by test_mode & scan_en, which is low in this
# mode. OpenSTA does not evaluate a latch-based gate's enable, so their clock
# arcs are cut to keep scan_clk off the functional trees.
set_disable_timing -from CLK -to GCLK [get_cells {u_clkrst/u_core_occ/u_shift_gate/u_icg u_clkrst/u_fir_occ/u_shift_gate/u_icg}]

# A scan lockup latch feeds only a scan data pin, which this mode never
# selects with scan_en low. The latch joins two domains' chains, so its path
# is bounded like a crossing, and hold has no meaning between the two clocks.
set_max_delay -ignore_clock_latency 11.904 -through [get_pins scan_lockup_*/Q]
set_false_path -hold -through [get_pins scan_lockup_*/Q]

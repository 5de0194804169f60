# flow only: scan_en and test_mode are left free, so that repair sees the
# functional and the shift paths on the same trees, the chains' hold paths
# between domains among them. Sign-off reads func, shift and capture.
source [file join [file dirname [info script]] at_speed.sdc]

# scan_clk and the functional clocks never pass an OCC together
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk_core clk_cfg cfg_clk clk_fir}]

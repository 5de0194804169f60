# flow only: scan_en and test_mode are left free, so that repair sees the
# functional and the shift paths on the same trees, the chains' hold paths
# between domains among them. Sign-off reads func, shift and capture.
source [file join [file dirname [info script]] at_speed.sdc]

# scan_clk and the functional clocks never pass an OCC together
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk_core clk_cfg cfg_clk clk_fir}]

# clk_fir and the core clocks are asynchronous. In this file test_mode is
# free, which opens the reset bypass between the domains as a path; the
# crossings themselves are bounded and judged in func.
set_clock_groups -asynchronous -group [get_clocks clk_fir] -group [get_clocks {clk_core clk_cfg cfg_clk}]

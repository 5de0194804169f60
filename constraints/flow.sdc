# flow only: scan_en and test_mode are left free, so that repair sees the
# functional and the shift paths on the same trees, the chains' hold paths
# between domains among them. Sign-off reads func, shift and capture.
set ::flow_scan_ports 1
source [file join [file dirname [info script]] at_speed.sdc]
unset ::flow_scan_ports

# A lockup latch feeds only a scan data pin. With scan_en free its path is
# also timed between the functional clocks, where the latch lends time across
# two domains' trees; sign-off's func and capture bound it the same way, and
# shift times it on scan_clk. Hold stays timed, so the shift hold of the
# lockups is repaired. Before stitching there are no lockups.
set lockups [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockups]} {
  set_max_delay -ignore_clock_latency 11.904 -through $lockups
}

# scan_clk and the functional clocks never pass an OCC together
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {clk_core clk_cfg cfg_clk clk_fir}]

# clk_fir and the core clocks are asynchronous. In this file test_mode is
# free, which opens the reset bypass between the domains as a path; the
# crossings themselves are bounded and judged in func.
set_clock_groups -asynchronous -group [get_clocks clk_fir] -group [get_clocks {clk_core clk_cfg cfg_clk}]

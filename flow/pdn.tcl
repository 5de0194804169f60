source [file join [file dirname [info script]] load.tcl]

open_stage floorplan

# supply nets
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VDD -inst_pattern {.*u_ram} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*u_ram} -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power VDD -ground VSS

# cell grid
# met1 rails under the rows, met4 straps down and met5 straps across. The met5
# straps are the block's supply pins, where the SoC grid lands.
define_pdn_grid -name core -voltage_domains Core -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# sram grid
# The macros' vccd1 and vssd1 rings have upright met4 sides, which take vias
# from every met5 strap that crosses them.
define_pdn_grid -name sram -voltage_domains Core -macro \
  -cells {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# supply check
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
check_supplies

save_stage pdn

# scan flop replacement
# Every flop but those of the OCCs, the clk_cfg divider and the reset
# synchronizers becomes its kit scan twin (dfrtp to sdfrtp, edfxtp to
# sedfxtp), with SCE on scan_en. Until the chains are stitched by placement,
# SCD takes the flop's own Q, which holds the flop in shift.
set scan_exclude {
  u_clkrst/u_core_occ/*
  u_clkrst/u_fir_occ/*
  u_clkrst/cfg_divider*
  u_clkrst/u_*_reset*/u_sync/*
  u_clkrst/u_*_reset_in_*/seen*
}

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
set kept {}

foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?)(df[a-z]+_[0-9])$} $cell -> enable base]} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }
  set scan_cell sky130_fd_sc_hd__[expr {$enable eq "e" ? "se" : "s"}]$base
  set scan_master [$db findMaster $scan_cell]
  if {$scan_master eq "NULL"} {
    error "$name: no scan twin $scan_cell for $cell"
  }

  # odb swaps only between masters with equal pin lists, so the scan flop is a
  # new instance that takes over the old one's nets and name.
  set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name

  [$scan_inst findITerm SCE] connect $scan_enable
  set q [$scan_inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block ${name}_q]
  }
  [$scan_inst findITerm SCD] connect [$q getNet]
  incr replaced
}

puts "scan: $replaced flops replaced, [llength $kept] kept out of scan"
foreach name [lsort $kept] {
  puts "  not scanned: $name"
}

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set port_buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]
set chain_file [file join $::stage_dir chains.txt]

# A clock path is followed back through buffers, inverters and clock gates.
# The net of the first other driver names the domain. The clk_cfg gate starts
# a tree of its own, so the cfg registers are a domain apart from clk_core. An odd count of
# inverters stops the script, since every chain is built for rising-edge flops.
set cfg_gate u_clkrst/u_cfg_gate/u_icg

proc clock_root {net} {
  global clock_roots cfg_gate
  set start [$net getName]
  if {[info exists clock_roots($start)]} {
    return $clock_roots($start)
  }
  set inversions 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {__(clk)?(buf|bufbuf|dlygate4sd\d|clkdlybuf4s\d+|dlymetal6s\d+s)_\d+$} $master]} {
      set input A
    } elseif {[regexp {__(clk)?inv(lp)?_\d+$|__bufinv_\d+$} $master]} {
      set input A
      incr inversions
    } elseif {[regexp {__s?dlclkp_\d+$} $master] && [[$driver getInst] getName] ne $cfg_gate} {
      set input CLK
    } else {
      break
    }
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  if {$inversions % 2} {
    error "clock net $start is an inverted copy of [$net getName]"
  }
  set clock_roots($start) [$net getName]
  return [$net getName]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Boustrophedon over horizontal stripes. The stripe height sqrt(3 A / N)
# balances the wire along the stripes against the wire across them.
proc serpentine {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set y_max [tcl::mathfunc::max {*}$ys]
  set area [expr {max(1.0, double($x_max - $x_min) * ($y_max - $y_min))}]
  set stripe [expr {max(1, int(sqrt(3.0 * $area / [llength $insts])))}]
  set keys {}
  foreach inst $insts x $xs y $ys {
    set row [expr {($y - $y_min) / $stripe}]
    lappend keys [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set order {}
  foreach key [lsort -integer -index 0 [lsort -integer -index 1 $keys]] {
    lappend order [lindex $key 2]
  }
  return $order
}

proc place_at_pin {inst port} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [expr {5 * [$block getDbUnitsPerMicron]}]
  set pin [[lindex [$port getBPins] 0] getBBox]
  $inst setLocation [expr {max([$core xMin], min([$core xMax] - $margin, [$pin xMin]))}] \
    [expr {max([$core yMin], min([$core yMax] - $margin, [$pin yMin]))}]
  $inst setPlacementStatus PLACED
}

proc distance {a b} {
  lassign [center $a] xa ya
  lassign [center $b] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# scan flops by domain
array unset clock_roots
array unset chains
array unset path
array unset members
array unset domain
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lappend members($root) $inst
  set domain($inst) $root
}
foreach root [lsort [array names members]] {
  puts "stitch: domain $root has [llength $members($root)] scan flops"
}

# synchronizer first stages
# In each sync_cell instance, the first stage is the flop whose Q feeds the
# other flop's D.
array unset first_stage
array unset by_parent
foreach root [array names members] {
  foreach inst $members($root) {
    set name [$inst getName]
    lappend by_parent([string range $name 0 [expr {[string last / $name] - 1}]]) $inst
  }
}
foreach module_inst [$block getModInsts] {
  if {![string match sync_cell* [[$module_inst getMaster] getName]]} {
    continue
  }
  set parent [$module_inst getHierarchicalName]
  if {![info exists by_parent($parent)]} {
    continue
  }
  foreach inst $by_parent($parent) {
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [$load getInst] in $by_parent($parent) && [$load getInst] ne $inst} {
        set first_stage($inst) 1
      }
    }
  }
}
if {![array size first_stage]} {
  error "no sync_cell instance found, so chain ends cannot be kept off synchronizers"
}
puts "stitch: [array size first_stage] scanned synchronizer first stages"

# order
# Flops are ordered by location within each domain, and the domains are
# joined end to end, so that only the joints need lockup latches. The largest
# domain goes first. Each next domain, in either direction, is the one that
# starts nearest the end of the order so far.
set sizes {}
foreach root [array names members] {
  lappend sizes [list [llength $members($root)] $root]
  set path($root) [serpentine $members($root)]
}
set remaining {}
foreach size [lsort -integer -decreasing -index 0 $sizes] {
  lappend remaining [lindex $size 1]
}
# The always-on domains (the wake synchronizers) are clocked about 2 ns
# ahead of the trees, and a chain that began or ended on one failed
# sign-off's port skew in shift (run30, runs record 15: 2.02 ns against
# 1.2 ns at scan_out[7]). They join before the last tree domain, and no
# chain boundary falls on them.
proc always_on_domain {root} {
  return [string match *_aon $root]
}
set order $path([lindex $remaining 0])
set remaining [lrange $remaining 1 end]
while {[llength $remaining]} {
  set best ""
  set trees [lmap root $remaining {expr {[always_on_domain $root] ? [continue] : $root}}]
  set eligible $remaining
  if {[llength $trees] == 1 && [llength $remaining] > 1} {
    set eligible [lsearch -all -inline -not -exact $remaining [lindex $trees 0]]
  }
  foreach root $eligible {
    foreach candidate [list $path($root) [lreverse $path($root)]] {
      set gap [distance [lindex $order end] [lindex $candidate 0]]
      if {$best eq "" || $gap < $best} {
        set best $gap
        set best_root $root
        set best_path $candidate
      }
    }
  }
  lappend order {*}$best_path
  set remaining [lsearch -all -inline -not -exact $remaining $best_root]
}

# chains
set total [llength $order]
if {[always_on_domain $domain([lindex $order 0])] || [always_on_domain $domain([lindex $order end])]} {
  error "the scan order begins or ends in an always-on domain"
}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [expr {$chain == $chain_count - 1 ? $total : $first + $total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  while {$last < $total && ([always_on_domain $domain([lindex $order [expr {$last - 1}]])] || [always_on_domain $domain([lindex $order $last])])} {
    incr last
  }
  set chains($chain) [lrange $order $first [expr {$last - 1}]]
  set first $last
}

# No synchronizer first stage may drive anything but its second stage, so
# none may end a chain or stand last before a change of domain (its Q would
# feed a lockup). Such a flop swaps with the nearest earlier flop of the same
# domain that is not one.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set sequence $chains($chain)
  set count [llength $sequence]
  for {set index 0} {$index < $count} {incr index} {
    set flop [lindex $sequence $index]
    if {![info exists first_stage($flop)]} {
      continue
    }
    set next [expr {$index + 1 < $count ? [lindex $sequence [expr {$index + 1}]] : ""}]
    if {$next ne "" && $domain($next) eq $domain($flop)} {
      continue
    }
    set position [expr {$index - 1}]
    while {$position >= 0} {
      set other [lindex $sequence $position]
      if {$domain($other) eq $domain($flop) && ![info exists first_stage($other)]} {
        break
      }
      incr position -1
    }
    if {$position < 0} {
      error "chain $chain has no flop to put after first stage [$flop getName]"
    }
    set sequence [lreplace $sequence $position $position $flop]
    set sequence [lreplace $sequence $index $index $other]
    puts "stitch: chain $chain puts [$other getName] last in its domain, not first stage [$flop getName]"
  }
  set chains($chain) $sequence
}

# connections
set ties {}
set lockups 0
set description {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  lappend description [join [list chain $chain [$in_port getName] [$out_port getName]] \t]

  # scan_in buffer at the pin
  set in_net [$in_port getNet]
  set buffer [odb::dbInst_create $block $port_buffer_master input_scan_in_$chain]
  set previous [odb::dbNet_create $block scan_in_${chain}_buffered]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm X] connect $previous
  place_at_pin $buffer $in_port

  set launcher ""
  foreach inst $chains($chain) {
    if {$launcher ne "" && $domain($launcher) ne $domain($inst)} {
      set lockup [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$lockups]
      set lockup_q [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_q]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm GATE_N] connect [[$launcher findITerm CLK] getNet]
      [$lockup findITerm Q] connect $lockup_q
      $lockup setLocation [[$launcher getBBox] xMin] [[$launcher getBBox] yMin]
      $lockup setPlacementStatus PLACED
      lappend description [join [list lockup [$lockup getName] $domain($launcher)] \t]
      set previous $lockup_q
      incr lockups
    }
    set scan_in [$inst findITerm SCD]
    $scan_in disconnect
    $scan_in connect $previous
    lappend description [join [list flop [$inst getName] $domain($inst)] \t]
    set previous [[$inst findITerm Q] getNet]
    set launcher $inst
  }

  # the RTL's scan_out buffer takes the last Q in place of its tie
  set out_buffer [[$out_port getNet] getFirstOutput]
  if {$out_buffer eq "NULL" || [[$out_buffer getMTerm] getName] ne "X"} {
    error "[$out_port getName] is not driven by a buffer"
  }
  set out_buffer [$out_buffer getInst]
  set tie [[$out_buffer findITerm A] getNet]
  if {![string match *conb* [[[[$tie getFirstOutput] getInst] getMaster] getName]]} {
    error "[$out_port getName] buffer input [$tie getName] is not a tie"
  }
  if {$tie ni $ties} {
    lappend ties $tie
  }
  [$out_buffer findITerm A] disconnect
  [$out_buffer findITerm A] connect $previous
  place_at_pin $out_buffer $out_port
}

# unused ties
foreach tie $ties {
  if {[llength [$tie getITerms]] > 1 || [llength [$tie getBTerms]]} {
    continue
  }
  set cell [[$tie getFirstOutput] getInst]
  odb::dbNet_destroy $tie
  set used 0
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $cell
  }
}
global_connect

# every scan flop must now take its SCD from elsewhere
set unstitched 0
foreach root [array names members] {
  foreach inst $members($root) {
    if {[[$inst findITerm SCD] getNet] eq [[$inst findITerm Q] getNet]} {
      incr unstitched
    }
  }
}
if {$unstitched} {
  error "$unstitched scan flops are left off the chains"
}

set channel [open $chain_file w]
puts $channel [join $description \n]
close $channel
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts "stitch: chain $chain [llength $chains($chain)] flops"
}
puts "stitch: $total flops in $chain_count chains, $lockups lockup latches, written to $chain_file"

# Stage delays of the latest clock path of each domain, for the clock budget.
#   ODB=build/flow/anc/cts.odb MODE=func openroad -no_init -exit scripts/clock_stages.tcl
# Arrivals are late (with the 5% derate) at ss_100C_1v60, as the clock
# report measures insertion. On a routed database, SPEF names the
# extracted parasitics. The script exits 1 when a stage cannot be found.

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow clock_tree.tcl]

foreach name {ODB MODE} {
  if {![info exists ::env($name)]} {
    puts "clock_stages: $name is not set"
    exit 1
  }
}
open_clocked clock_stages slow $::env(MODE) trunk
sta::worst_slack_cmd max

# latest rise arrival at a pin, from any clock
proc arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set worst ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} {
      continue
    }
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e9}]
    if {$worst eq "" || $time > $worst} {
      set worst $time
    }
  }
  $paths finish
  return $worst
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the latest register of a domain and the gates above it
proc latest_register {occ} {
  set worst ""
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set net [$iterm getNet]
    set gates {}
    while {$net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {[string match *dlclkp* [[$inst getMaster] getName]]} {
        lappend gates $inst
        set net [[$inst findITerm CLK] getNet]
      } elseif {[string match u_clkrst/${occ}/u_root_or/* [$inst getName]]} {
        break
      } elseif {[clock_repeater $inst] || [string match *buf* [[$inst getMaster] getName]]} {
        set net [[input_iterm $inst] getNet]
      } else {
        set gates {}
        break
      }
    }
    if {[llength $gates] != 1} {
      continue
    }
    set time [arrival [iterm_name $iterm]]
    if {$time ne "" && ($worst eq "" || $time > [lindex $worst 0])} {
      set worst [list $time [iterm_name $iterm] [[lindex $gates 0] getName]]
    }
  }
  return $worst
}

set failed 0
set mode $::env(MODE)
foreach {domain port occ} {core clk_core u_core_occ fir clk_fir u_fir_occ} {
  set found [latest_register $occ]
  if {$found eq ""} {
    puts "clock_stages: no register behind a unit gate in the $domain domain"
    set failed 1
    continue
  }
  lassign $found register_time register unit
  set points [list \
    pin $port \
    occ_in u_clkrst/$occ/[expr {$mode eq "shift" ? "u_shift_gate" : "u_root_gate"}]/u_icg/CLK \
    occ u_clkrst/$occ/u_root_or/u_or/X \
    unit_in $unit/CLK \
    unit $unit/GCLK \
    register $register]
  if {$mode eq "shift"} {
    lset points 1 scan_clk
  }
  set times {}
  foreach {stage name} $points {
    set time [arrival $name]
    if {$time eq ""} {
      puts "clock_stages: no arrival at $name"
      set failed 1
      set time 0.0
    }
    lappend times $stage $time
  }
  set t [dict create {*}$times]
  puts "$mode $domain: latest $register behind $unit"
  puts [format "  %-28s %6.3f ns" "pin (arrival)" [dict get $t pin]]
  puts [format "  %-28s %6.3f ns" [expr {$mode eq "shift" ? "scan_clk route to the OCC" : "pin wire"}] [expr {[dict get $t occ_in] - [dict get $t pin]}]]
  puts [format "  %-28s %6.3f ns" "root gate and OR" [expr {[dict get $t occ] - [dict get $t occ_in]}]]
  puts [format "  %-28s %6.3f ns" "trunk to the unit gate" [expr {[dict get $t unit_in] - [dict get $t occ]}]]
  puts [format "  %-28s %6.3f ns" "unit gate" [expr {[dict get $t unit] - [dict get $t unit_in]}]]
  puts [format "  %-28s %6.3f ns" "tree below the unit gate" [expr {[dict get $t register] - [dict get $t unit]}]]
  puts [format "  %-28s %6.3f ns" "insertion" [dict get $t register]]
}
exit $failed

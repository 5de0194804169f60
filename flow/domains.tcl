# clock domain of a net: back through buffers and gates to an OCC
set domain_of_net [dict create]

proc net_domain {net} {
  global domain_of_net
  if {$net eq "NULL"} {
    return ""
  }
  set name [$net getName]
  if {[dict exists $domain_of_net $name]} {
    return [dict get $domain_of_net $name]
  }
  dict set domain_of_net $name ""
  set domain ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match u_clkrst/u_fir_occ/* [$inst getName]]} {
      set domain fir
    } elseif {[string match u_clkrst/u_core_occ/* [$inst getName]]} {
      set domain core
    } else {
      foreach input {CLK A} {
        set pin [$inst findITerm $input]
        if {$pin ne "NULL"} {
          set domain [net_domain [$pin getNet]]
          break
        }
      }
    }
  }
  dict set domain_of_net $name $domain
  return $domain
}

# registers of each domain, lockup latches left out
proc domain_registers {} {
  set found [dict create fir {} core {}]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      set clock [$inst findITerm clk1]
    } elseif {[regexp {dlclkp|dlxtn} $master]} {
      continue
    } else {
      set clock [$inst findITerm CLK]
    }
    if {$clock eq "NULL"} {
      continue
    }
    set domain [net_domain [$clock getNet]]
    if {$domain ne ""} {
      dict lappend found $domain $inst
    }
  }
  return $found
}

# a point within corner_keepout of a die corner, in database units
proc in_die_corner {x y} {
  global corner_keepout
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set keepout [expr {$corner_keepout * [$block getDbUnitsPerMicron]}]
  return [expr {min($x - [$die xMin], [$die xMax] - $x) < $keepout && min($y - [$die yMin], [$die yMax] - $y) < $keepout}]
}

# Registers in a die corner go out of it across the nearer of its two inner
# sides, distance um past it, or across the other side where the nearer one
# leads into a macro. Returns the number of registers moved.
proc leave_corners {distance} {
  global corner_keepout
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set edge [expr {round(($corner_keepout + $distance) * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    set box [$inst getBBox]
    if {![in_die_corner [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]} {
      continue
    }
    if {[$box xMin] - [$die xMin] < [$die xMax] - [$box xMax]} {
      set x [expr {[$die xMin] + $edge}]
    } else {
      set x [expr {[$die xMax] - $edge - [$box getDX]}]
    }
    if {[$box yMin] - [$die yMin] < [$die yMax] - [$box yMax]} {
      set y [expr {[$die yMin] + $edge}]
    } else {
      set y [expr {[$die yMax] - $edge - [$box getDY]}]
    }
    set exits [lsort -integer -index 0 [list \
      [list [expr {abs($x - [$box xMin])}] $x [$box yMin]] \
      [list [expr {abs($y - [$box yMin])}] [$box xMin] $y]]]
    lassign [lindex $exits 0] - x y
    foreach macro $macros {
      if {$x < [$macro xMax] && [$macro xMin] < $x + [$box getDX] && $y < [$macro yMax] && [$macro yMin] < $y + [$box getDY]} {
        lassign [lindex $exits 1] - x y
        break
      }
    }
    $inst setLocation $x $y
    incr moved
  }
  return $moved
}

# Registers that legalization left on the wrong side of the domain boundary
# or in a die corner go back and are legalized again, farther each round.
proc keep_domains {boundary_x} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boundary [expr {round($boundary_x * $dbu)}]
  set total 0
  set cornered 0
  foreach distance {3.0 10.0 25.0} {
    set step [expr {round($distance * $dbu)}]
    set moved 0
    dict for {domain insts} [domain_registers] {
      foreach inst $insts {
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        set box [$inst getBBox]
        if {$domain eq "fir" && [$box xMax] > $boundary} {
          $inst setLocation [expr {$boundary - $step - [$box getDX]}] [$box yMin]
          incr moved
        } elseif {$domain eq "core" && [$box xMin] < $boundary} {
          $inst setLocation [expr {$boundary + $step}] [$box yMin]
          incr moved
        }
      }
    }
    set left [leave_corners $distance]
    if {!$moved && !$left} {
      break
    }
    incr total $moved
    incr cornered $left
    detailed_placement
  }
  puts "domain boundary: $total registers moved back to their side"
  puts "die corners: $cornered registers moved out"
  return $total
}

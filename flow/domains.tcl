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

# Registers that legalization left on the wrong side of the domain boundary
# go back across it and are legalized again, farther each round.
proc keep_domains {boundary_x} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boundary [expr {round($boundary_x * $dbu)}]
  set total 0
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
    if {!$moved} {
      break
    }
    incr total $moved
    detailed_placement
  }
  puts "domain boundary: $total registers moved back to their side"
  return $total
}

# Hold buffers by class

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Class of the pins that a buffer's chain ends on, through hold buffers and
# repeaters
proc hold_sinks {net} {
  set classes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match hold* [$inst getName]] || [string match BUF* $name] || [string match HB* $name]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend classes {*}[hold_sinks [$out getNet]]
        }
      }
    } elseif {[string match SDF* $name] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend classes scan
    } elseif {[string match fakeram* $name]} {
      lappend classes sram
    } elseif {[$master isBlock]} {
      lappend classes partition
    } else {
      lappend classes functional
    }
  }
  foreach bterm [$net getBTerms] {
    lappend classes port
  }
  return $classes
}

# Whether a net is fed from an input port through logic alone
proc hold_from_input {net depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
      return 0
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [hold_from_input [$input getNet] [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Count each buffer once, in the first class that its chain reaches. A
# functional path fed from an input port through logic alone counts as input.
set order {scan sram partition port input functional}
set counts [dict create]
foreach class $order {
  dict set counts $class 0
}
set total 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set classes {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set classes [hold_sinks [$iterm getNet]]
    }
  }
  set found functional
  foreach class $order {
    if {$class in $classes} {
      set found $class
      break
    }
  }
  if {$found eq "functional"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [hold_from_input [$iterm getNet] 8]} {
        set found input
      }
    }
  }
  dict incr counts $found
  incr total
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "hold buffers: %d in %s, %.1f um2" $total [file tail $::env(CHECK_DB)] $area]
foreach class $order {
  puts [format "hold buffers: %-10s %5d" $class [dict get $counts $class]]
}

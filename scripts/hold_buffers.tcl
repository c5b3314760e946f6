# Hold buffers by class

# Liberty for the buffers' delays and their corner's wires, where given
set delay_libs [expr {[info exists ::env(HOLD_LIBS)] ? $::env(HOLD_LIBS) : ""}]
set delay_spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : ""}]
set delay_corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "the given"}]
foreach path [concat $delay_libs $delay_spef] {
  if {![file isfile $path]} {
    puts "FAIL hold buffer delays: no file $path"
    exit 1
  }
}
foreach lib $delay_libs {
  read_liberty $lib
}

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
set members {}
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
  dict lappend members $found [$inst getName]
  incr total
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "hold buffers: %d in %s, %.1f um2" $total [file tail $::env(CHECK_DB)] $area]
foreach class $order {
  puts [format "hold buffers: %-10s %5d" $class [dict get $counts $class]]
}

# Delays of each class at the corner of the Liberty
# A buffer's delay is the mean of its rising and falling delay from input to
# output. Without a SPEF its wires are estimated from placement.
if {![llength $delay_libs]} {
  puts "hold buffer delays: not measured, no Liberty given"
  exit 0
}
if {$delay_spef ne ""} {
  read_spef $delay_spef
  set wires "[file tail $delay_spef] of the same corner"
} else {
  if {![info exists ::env(PLATFORM_DIR)] || ![file isfile $::env(PLATFORM_DIR)/setRC.tcl]} {
    puts "FAIL hold buffer delays: no SPEF given and no kit RC file to estimate the wires with"
    exit 1
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set wires "wires ESTIMATED from placement"
}
puts "hold buffer delays: $delay_corner corner Liberty, $wires"
set time_ps [expr {[sta::unit_scale time] * 1e12}]
set sum_all 0.0
set count_all 0
set others {}
foreach class $order {
  set sum 0.0
  set count 0
  set names [expr {[dict exists $members $class] ? [dict get $members $class] : {}}]
  foreach name $names {
    set cell [get_cells $name]
    set from [get_pins -of_objects $cell -filter "direction == input"]
    set to [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $from] != 1 || [llength $to] != 1} {
      lappend others "$name ([get_property $cell ref_name])"
      continue
    }
    set edges [get_timing_edges -from $from -to $to]
    if {[llength $edges] != 1} {
      puts "FAIL hold buffer delays: $name has [llength $edges] timing arcs from input to output"
      exit 1
    }
    set rise [get_property $edges delay_max_rise]
    set fall [get_property $edges delay_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      puts "FAIL hold buffer delays: no delay through $name"
      exit 1
    }
    set sum [expr {$sum + ($rise + $fall) / 2 * $time_ps}]
    incr count
  }
  set sum_all [expr {$sum_all + $sum}]
  incr count_all $count
  puts [format "hold buffer delays: %-10s %5d cells %10.1f ps" $class $count $sum]
}
puts [format "hold buffer delays: %-10s %5d cells %10.1f ps" total $count_all $sum_all]

# Name the cells counted above that are no buffers
# The count takes every cell whose name begins with hold, and the partition has
# two registers of the RTL named so, hold_early and hold_late, counted as scan.
if {[llength $others]} {
  puts "hold buffer delays: [llength $others] cells named hold* are no buffers and are left out: [join $others {, }]"
}

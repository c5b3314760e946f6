# Scan chain stitch

# Order flops in bands of about sqrt(n), turning at each band's end
proc scan_bands {flops order} {
  set count [llength $flops]
  set band [expr {max(1, int(ceil(sqrt($count))))}]
  set result {}
  set by_y [lsort -real $order -index 2 $flops]
  set reverse 0
  for {set first 0} {$first < $count} {incr first $band} {
    set row [lsort -real -index 1 [lrange $by_y $first [expr {$first + $band - 1}]]]
    if {$reverse} {
      set row [lreverse $row]
    }
    lappend result {*}$row
    set reverse [expr {!$reverse}]
  }
  return $result
}

# Order a tile's flops down its west half and up its east half, so that the
# chain starts and ends at the top of the tile, nearest the scan pins
proc scan_snake {flops} {
  lassign [scan_split [lsort -real -index 1 $flops] 2] west east
  return [concat [scan_bands $west -decreasing] [scan_bands $east -increasing]]
}

# Split a list into parts whose sizes differ by at most one
proc scan_split {items parts} {
  set count [llength $items]
  set result {}
  set first 0
  for {set part 0} {$part < $parts} {incr part} {
    set last [expr {($part + 1) * $count / $parts}]
    lappend result [lrange $items $first [expr {$last - 1}]]
    set first $last
  }
  return $result
}

# Stitch every scan flop into balanced chains by location, after a global
# placement. Chains are tiles of a columns-by-rows grid over the flops, so each
# chain stays local. A chain's flops invert (QN to SI), which the shift patterns
# must allow for. Each scan output is moved from its tie-off to its chain's last QN.
proc scan_stitch_chains {chains in_port out_port limit {exclude {}}} {
  set block [ord::get_db_block]

  # Collect scan flops with their centres
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern [$inst getName]]} {
        set skip 1
      }
    }
    if {!$skip} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set count [llength $flops]
  if {$count > $chains * $limit} {
    error "scan stitch: $count flops exceed $chains chains of $limit"
  }

  # Choose the tile grid from the spread of the flops
  set xs [lsort -real [lmap flop $flops {lindex $flop 1}]]
  set ys [lsort -real [lmap flop $flops {lindex $flop 2}]]
  set aspect [expr {max(1.0, [lindex $xs end] - [lindex $xs 0]) / max(1.0, [lindex $ys end] - [lindex $ys 0])}]
  set columns 1
  for {set divisor 1} {$divisor <= $chains} {incr divisor} {
    if {$chains % $divisor == 0 && abs(log($divisor * $divisor / double($chains) / $aspect)) < abs(log($columns * $columns / double($chains) / $aspect))} {
      set columns $divisor
    }
  }
  set rows [expr {$chains / $columns}]

  # Cut the flops into tiles of equal count
  set tiles {}
  foreach column [scan_split [lsort -real -index 1 $flops] $columns] {
    foreach tile [scan_split [lsort -real -index 2 $column] $rows] {
      lappend tiles [scan_snake $tile]
    }
  }

  # Wire each chain from its input port to its output port
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set previous [[$block findBTerm "$in_port\[$chain\]"] getNet]
    set index 0
    foreach flop [lindex $tiles $chain] {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_${chain}_$index"]
        $output connect $previous
      }
      incr index
    }
    set port [$block findBTerm "$out_port\[$chain\]"]
    set tie [$port getNet]
    $port connect $previous
    if {$tie ne "NULL"} {
      scan_remove_tie $tie
    }
    lappend lengths $index
  }
  puts "scan stitch: $count flops in $chains chains ($columns x $rows tiles), [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops each"
  return $lengths
}

# Remove a scan output's old tie-off once nothing reads it
proc scan_remove_tie {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set loads 0
      foreach other [$driver getITerms] {
        set other_net [$other getNet]
        if {$other_net ne "NULL" && [$other isOutputSignal] && [llength [$other_net getITerms]] + [llength [$other_net getBTerms]] > 1} {
          incr loads
        }
      }
      if {$loads == 0} {
        odb::dbInst_destroy $driver
      }
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Follow a scan net through repeaters to the next SI pin or scan output port.
# Returns {iterm-or-bterm kind}, kind being si, port or none.
proc scan_next {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list $iterm si]
    }
    if {[scan_is_repeater $inst]} {
      set output [scan_repeater_output $inst]
      set found [scan_next [$output getNet]]
      if {[lindex $found 1] ne "none"} {
        return [list $iterm [lindex $found 1] {*}[lrange $found 2 end]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match "$::scan_out_pattern" [$bterm getName]]} {
      return [list $bterm port]
    }
  }
  return [list NULL none]
}

proc scan_is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

proc scan_repeater_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "scan: repeater [$inst getName] has no output"
}

# Trace one chain from its scan input port. Returns the flops in order, the
# net that reaches the first SI, and the pin or port that takes the last QN.
proc scan_trace_chain {block in_name} {
  set net [[$block findBTerm $in_name] getNet]
  set flops {}
  set head_net ""
  while {1} {
    set found [scan_next $net]
    lassign $found first kind
    if {$kind eq "none"} {
      error "scan: chain from $in_name breaks after [llength $flops] flops"
    }
    # Find the net that reaches the SI pin itself
    if {$kind eq "si"} {
      set si [scan_last_hop $net]
      if {$head_net eq ""} {
        set head_net [$si getNet]
      }
      set flop [$si getInst]
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    } else {
      return [list $flops $head_net [scan_tail_cut $net] $net]
    }
  }
}

# The hop on the way from the last QN to the scan output port at which the
# chain's end can move: the first repeater input, or the port, behind which
# every net carries the scan path alone. A repeater that also drives logic
# must stay on the flop that it serves.
proc scan_tail_cut {net} {
  set hops {}
  while {1} {
    lassign [scan_next $net] first kind
    if {$kind ne "port"} {
      error "scan: no path to a scan output from net [$net getName]"
    }
    lappend hops $first
    if {[scan_is_port $first]} {
      break
    }
    set net [[scan_repeater_output [$first getInst]] getNet]
  }
  set cut [lindex $hops end]
  for {set index [expr {[llength $hops] - 2}]} {$index >= 0} {incr index -1} {
    set output [[scan_repeater_output [[lindex $hops $index] getInst]] getNet]
    if {[llength [$output getITerms]] + [llength [$output getBTerms]] != 2} {
      break
    }
    set cut [lindex $hops $index]
  }
  return $cut
}

# The SI pin reached from a net through repeaters
proc scan_last_hop {net} {
  while {1} {
    lassign [scan_next $net] first kind
    if {[$first getInst] ne "NULL" && [string match SDF* [[[$first getInst] getMaster] getName]]} {
      return $first
    }
    set net [[scan_repeater_output [$first getInst]] getNet]
  }
}

# Remove repeaters that drive nothing, and the nets they leave
proc scan_sweep_repeaters {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![scan_is_repeater $inst] || [$inst isDoNotTouch]} {
        continue
      }
      set output [scan_repeater_output $inst]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        continue
      }
      set input_nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend input_nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      foreach input_net $input_nets {
        if {[llength [$input_net getITerms]] == 0 && [llength [$input_net getBTerms]] == 0} {
          odb::dbNet_destroy $input_net
        }
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# Order every chain again once the clock tree is built. Flops are grouped by
# the clock net at their CLK pin, groups run from the latest clock arrival to
# the earliest, and each group is walked nearest neighbour first. A shift path
# then launches from a clock no earlier than the one that captures it, so clock
# skew never adds to its hold requirement. arrivals maps a clock net name to
# its arrival in ps. Chain lengths and ports stay as they were.
proc scan_order_by_clock {chains in_port out_port arrivals {first 0} {sync_last {}}} {
  set block [ord::get_db_block]
  set ::scan_out_pattern "$out_port\\\[*"
  set moved 0
  set jumps 0
  for {set chain $first} {$chain < $first + $chains} {incr chain} {
    lassign [scan_trace_chain $block "$in_port\[$chain\]"] flops head_net tail tail_net

    # Group the chain's flops by clock net
    set groups [dict create]
    foreach flop $flops {
      dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set order [lsort -real -decreasing -index 1 [lmap name [dict keys $groups] {list $name [dict get $arrivals $name]}]]

    # Walk each group from the point nearest the previous one
    set head_driver [scan_net_point $head_net]
    lassign $head_driver x y
    set ordered {}
    foreach entry $order {
      set left [dict get $groups [lindex $entry 0]]
      while {[llength $left] > 0} {
        set best 0
        set best_distance Inf
        set index 0
        foreach flop $left {
          lassign [scan_inst_point $flop] fx fy
          set distance [expr {abs($fx - $x) + abs($fy - $y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best $index
          }
          incr index
        }
        set flop [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend ordered $flop
        lassign [scan_inst_point $flop] x y
      }
      incr jumps
    }

    # Keep a synchronizer's first stage off the chain's end, taking a flop of
    # the same clock net where there is one
    if {[llength $sync_last] > 0 && [scan_matches_any [[lindex $ordered end] getName] $sync_last]} {
      set last_net [[[lindex $ordered end] findITerm CLK] getNet]
      set pick -1
      for {set index [expr {[llength $ordered] - 2}]} {$index >= 0} {incr index -1} {
        set flop [lindex $ordered $index]
        if {![scan_matches_any [$flop getName] $sync_last]} {
          if {$pick < 0 || [[$flop findITerm CLK] getNet] eq $last_net} {
            set pick $index
          }
          if {[[$flop findITerm CLK] getNet] eq $last_net} {
            break
          }
        }
      }
      if {$pick < 0} {
        error "scan order: chain $chain holds only synchronizer first stages"
      }
      set flop [lindex $ordered $pick]
      set ordered [concat [lreplace $ordered $pick $pick] [list $flop]]
    }

    # Stitch the new order
    foreach flop $flops {
      [$flop findITerm SI] disconnect
    }
    set previous $head_net
    foreach flop $ordered {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    if {$previous ne $tail_net} {
      if {[scan_is_port $tail]} {
        scan_port_buffer $block $tail $previous
      } else {
        $tail disconnect
        $tail connect $previous
      }
    }
    incr moved [llength $ordered]
  }
  set swept [scan_sweep_repeaters $block]
  puts "scan order: $moved flops in $chains chains ordered by clock arrival, $jumps clock groups, $swept idle repeaters removed"
}

proc scan_inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A net's driver location, or its port's
proc scan_net_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [scan_inst_point [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  return {0 0}
}

# Clock arrival of every net that clocks a scan flop, in ps, from the late
# arrival at its driver's output
proc clock_net_arrivals {scene} {
  set arrivals [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set name [$net getName]
    if {[dict exists $arrivals $name]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
      }
    }
    if {$driver eq ""} {
      error "clock arrivals: net $name has no driver"
    }
    set pin_name [string map {\[ \\[ \] \\]} [$driver getName]]/$pin
    with_output_to_variable text {report_arrival -scene $scene -digits 1 [get_pins $pin_name]}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "clock arrivals: no rising arrival at $pin_name"
    }
    dict set arrivals $name $late
  }
  return $arrivals
}

proc scan_matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Drive a scan output port from a net through a buffer of its own at the pin
proc scan_port_buffer {block bterm net} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set name "scan_port_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]"
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $bterm disconnect
  $bterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign [$bterm getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc scan_is_port {object} {
  return [string match "*dbBTerm*" $object]
}

# psv_warp floorplan and scan check

set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow psv_warp settings.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc result {item ok detail} {
  if {$ok} {
    puts "check_floorplan: pass $item: $detail"
  } else {
    puts "check_floorplan: FAIL $item: $detail"
    incr ::failures
  }
}

proc on_grid {value pitch} {
  set steps [expr {$value / $pitch}]
  return [expr {abs($steps - round($steps)) < 1e-6}]
}

puts "check_floorplan: $::env(CHECK_DB)"
set die [$block getDieArea]
set core [$block getCoreArea]

# Check utilization. The core is sized for the routed target, so the placed
# design stands below it by the growth still to come from the tree and the
# repairs (routed_growth of the cell area), and placement repair may add up to
# 2 points above it.
set used 0.0
set cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set used [expr {$used + $area}]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set percent [expr {100.0 * $used / $core_area}]
set growth [expr {100.0 * $routed_growth * $cells / $core_area}]
set low [expr {100 * $utilization - $growth - 0.5}]
set high [expr {100 * $utilization + 2.0}]
result utilization [expr {$percent >= $low && $percent <= $high}] \
  [format "%.2f%% of %.1f um2 (routed target %.0f%%, %.1f points of growth to come; %.2f to %.2f)" \
    $percent $core_area [expr {100 * $utilization}] $growth $low $high]

# Check the macro row: four facing pairs on the south edge, on the grids
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list $inst [[$inst getBBox] xMin]]
  }
}
set macros [lmap entry [lsort -integer -index 1 $macros] {lindex $entry 0}]
result macro_count [expr {[llength $macros] == 8}] "[llength $macros] macros"
set index 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set orient [$inst getOrient]
  set want [expr {$index % 2 ? "R0" : "MY"}]
  set pin [[$inst findITerm clk] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set facing [expr {$index % 2 ? $pin_x - [$box xMin] : [$box xMax] - $pin_x}]
  set ok [expr {[string match $macro_master [[$inst getMaster] getName]] && $orient eq $want && $facing < $dbu}]
  result macro_orientation $ok "$name $orient, pins [expr {$index % 2 ? "west" : "east"}] edge"
  set ok [expr {[$box yMin] == [$core yMin] && [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}}]
  result macro_south $ok "$name at y [um [$box yMin]] ([$inst getPlacementStatus])"
  set ok [expr {[on_grid [um [$box xMin]] $macro_grid] && [on_grid [um [expr {[$box xMin] - [$core xMin]}]] 0.054] \
    && [on_grid [um [expr {[$box yMin] - [$core yMin]}]] 0.270] && [on_grid [um [$box yMin]] 0.048]}]
  result macro_grid $ok "$name at ([um [$box xMin]], [um [$box yMin]])"
  if {$index % 2} {
    set channel [um [expr {[$box xMin] - $previous_right}]]
    result pin_channel [expr {$channel >= $pin_channel}] [format "%.3f um between pair %d's pins" $channel [expr {$index / 2}]]
  }
  set previous_right [$box xMax]
  incr index
}

# Check the keep-out around every macro
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo \
      && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders [$inst getName]
    }
  }
}
result keep_out [expr {[llength $intruders] == 0}] "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"

# Check that every signal pin sits on the hub edge, in group order
set signals {}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] != [$die yMax] || [[$box getTechLayer] getName] ne $pin_layer_ver} {
        lappend misplaced [$bterm getName]
      }
      lappend signals [list [$bterm getName] [$box xMin]]
    }
  }
}
result pin_side [expr {[llength $misplaced] == 0 && [llength $signals] > 0}] \
  "[llength $signals] signal pins, [llength $misplaced] off the north edge or $pin_layer_ver [lrange $misplaced 0 4]"
set order {}
foreach entry [lsort -integer -index 1 $signals] {
  set group ""
  foreach {name patterns} $pin_groups {
    foreach pattern $patterns {
      if {[string match $pattern [lindex $entry 0]]} {
        set group $name
      }
    }
  }
  if {[lindex $order end] ne $group} {
    lappend order $group
  }
}
set expected [dict keys $pin_groups]
result pin_order [expr {$order eq $expected}] "west to east: $order"

# Check the supply pins and the grid layers
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  result supply_pins [expr {$layers eq [list $supply_pin_layer]}] "$net pins on $layers"
  set wire_layers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend wire_layers [[$wire getTechLayer] getName]
      }
    }
  }
  set wire_layers [lsort -unique $wire_layers]
  set above [lmap layer $wire_layers {expr {[string match M* $layer] && [string range $layer 1 end] > [string range $max_routing_layer 1 end] ? $layer : [continue]}}]
  result supply_layers [expr {[llength $wire_layers] > 0 && [llength $above] == 0}] "$net grid on $wire_layers"
}
set unpowered {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unpowered [$inst getName]
    }
  }
}
result supply_connected [expr {[llength $unpowered] == 0}] "[llength $unpowered] cells with an open supply pin [lrange $unpowered 0 4]"

# Check the routing layers against the limits
set limits [file join $root signoff psv_warp.limits.toml]
set handle [open $limits]
regexp {top_layer\s*=\s*"([^"]+)"} [read $handle] -> top_layer
close $handle
set ok [expr {$max_routing_layer eq $top_layer && [string range $min_routing_layer 1 end] >= 1}]
result routing_layers $ok "$min_routing_layer to $max_routing_layer, limit $top_layer"

# Check the scan chains by tracing each from its input port
set handle [open [file join $root rtl common psv_pkg.sv]]
regexp {WARP_SCAN_CHAINS\s*=\s*([0-9]+)} [read $handle] -> package_chains
close $handle
result chain_count [expr {$scan_chains == $package_chains}] "$scan_chains chains, package $package_chains"
set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    lappend plain [$inst getName]
  }
  if {[string match SDF* $master]} {
    incr scan_flops
  }
}
result scan_flops [expr {[llength $plain] == 0}] "$scan_flops scan flops, [llength $plain] plain [lrange $plain 0 4]"
# Find the scan flop or input port behind a net, through repair buffers
proc scan_source {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      return [lindex [$net getBTerms] 0]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return "NULL"
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return "NULL"
}

set enable [$block findBTerm $scan_enable]
set open_enables 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] || [string match $clock_gate_master $master]} {
    if {[scan_source [[$inst findITerm SE] getNet]] ne $enable} {
      incr open_enables
    }
  }
}
result scan_enable [expr {$open_enables == 0}] "$open_enables scan flops or clock gates off $scan_enable"
# Trace each chain back from its output port
set lengths {}
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in [$block findBTerm "$scan_in_port\[$chain\]"]
  set source [scan_source [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]]
  set length 0
  while {$source ne "NULL" && $source ne $in && $length <= $scan_chain_limit} {
    incr length
    set source [scan_source [[$source findITerm SI] getNet]]
  }
  set closed [expr {$source eq $in}]
  set start [expr {$closed ? "starts at" : "does not reach"}]
  result chain_$chain [expr {$closed && $length <= $scan_chain_limit}] "$length flops, $start [$in getName]"
  lappend lengths $length
  incr chained $length
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
result chain_balance [expr {$spread <= 1 && $chained == $scan_flops}] "$chained of $scan_flops flops chained, lengths differ by $spread"

puts "check_floorplan: $failures failures"
exit [expr {$failures > 0}]

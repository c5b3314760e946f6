# Legalize with no logic cell outside the hub strip
# The plan keeps the top's own logic in the hub strip and the plain channels
# to repeaters. Repair places rebuilt and new cells itself, and the legalizer
# moves a cell pulled to the strip's edge back into a channel mouth where the
# strip is crowded: cells of the AHB bridge went one row into the south
# channel between columns 1 and 2, and a rebuilt gate of the final repair
# stood in a channel. After a plain legalization, any logic cell still
# outside the strip goes to its edge, every other placed cell outside the
# strip is locked, blockages cover all but the strip, and the legalizer runs
# again; the blockages and locks are then undone. The feature-ready gates
# (marked port_gate) are logic and stay in the strip as well.
proc hub_logic_outside {block low high} {
  set outside {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(BUF|INV|HB|TAP|FILL|DECAP)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < $low || [$box yMax] > $high} {
      lappend outside $inst
    }
  }
  return $outside
}

proc legalize_in_hub {} {
  set block [ord::get_db_block]
  set low [[[$block findInst u_warp0] getBBox] yMax]
  set high [[[$block findInst u_warp3] getBBox] yMin]
  detailed_placement
  set outside [hub_logic_outside $block $low $high]
  if {[llength $outside] == 0} {
    puts "psv_top: legalized, no logic cell outside the hub strip"
    return
  }
  foreach inst $outside {
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    $inst setLocation $x [expr {$y < $low ? $low : $high - $height}]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $outside $inst] >= 0} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < $low || [$box yMax] > $high} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set die [$block getDieArea]
  set below [odb::dbBlockage_create $block [$die xMin] [$die yMin] [$die xMax] $low]
  set above [odb::dbBlockage_create $block [$die xMin] $high [$die xMax] [$die yMax]]
  detailed_placement
  odb::dbBlockage_destroy $below
  odb::dbBlockage_destroy $above
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set left [llength [hub_logic_outside $block $low $high]]
  puts "psv_top: [llength $outside] logic cells legalized into the hub strip, [llength $locked] cells outside it kept in place, $left left outside"
  if {$left > 0} {
    error "psv_top: $left logic cells outside the hub strip after legalization"
  }
}

# Hold nets to a layer range with the layout tool's command from its hook
# Without one, the nets take the signal layers like any other, and the
# stage says so.
proc net_layer_range {layers nets} {
  if {[info exists ::net_layer_command]} {
    $::net_layer_command -layers $layers $nets
  } else {
    puts "psv_top: no command for a net's layer range, [llength $nets] nets left on the signal layers"
  }
}

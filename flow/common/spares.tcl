# Spare cells

# Cells of one group, as name and master, none of them barred in layout. Two
# scan flops of the registers' type, and the gates that small register and
# counter changes take.
set spare_mix {
  flop0 SDFHx1  flop1 SDFHx1
  nand0 NAND2x1 nand1 NAND2x1 nand2 NAND2x1
  nor0 NOR2x1 nor1 NOR2x1 nor2 NOR2x1
  inv0 INVx1 inv1 INVx1 inv2 INVx1
  aoi0 AOI22x1 aoi1 AOI22x1
  oai0 OAI22x1
  buf0 BUFx2
}
set spare_tie TIELOx1
set spare_flavor _ASAP7_75t_L

# Create one group around a point in um, and return its cells
# Every gate input and the flops' D pins take the group's tie-low cell. The
# gates and the tie are dont_touch, so that no repair sizes or removes them.
# The flops stay free, because the tree builder stops on a dont_touch sink.
# They take the clock and the scan enable now, and their scan input and
# output once the chains are stitched.
proc spare_group {block name x y clock_net enable_net} {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  set tie [odb::dbInst_create $block [$db findMaster $::spare_tie$::spare_flavor] ${name}_tie]
  set low [odb::dbNet_create $block ${name}_low]
  $low setSigType SIGNAL
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $low
    }
  }
  set cells [list $tie]
  foreach {stem master_name} $::spare_mix {
    set master [$db findMaster $master_name$::spare_flavor]
    if {$master eq "NULL"} {
      error "spares: no master $master_name$::spare_flavor"
    }
    set inst [odb::dbInst_create $block $master ${name}_$stem]
    if {[$master isSequential]} {
      [$inst findITerm D] connect $low
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $enable_net
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      $inst setDoNotTouch 1
    }
    lappend cells $inst
  }
  $tie setDoNotTouch 1
  $low setDoNotTouch 1

  # Set the cells in two rows about the point; legalization takes them to sites
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set row_width [expr {$width / 2}]
  set left [expr {round($x * $dbu) - $row_width / 2}]
  set cursor $left
  set row_y [expr {round($y * $dbu)}]
  foreach inst $cells {
    if {$cursor - $left > $row_width} {
      set cursor $left
      set row_y [expr {$row_y - $row_height}]
    }
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
  }
  return $cells
}

# Box around the cells whose names match any pattern, in um
# The box holds the middle 80% of the cells each way, because global placement
# strands a few of a block's cells far from the rest.
proc spare_module_box {block patterns} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        lappend xs [expr {$x / $dbu}]
        lappend ys [expr {$y / $dbu}]
        break
      }
    }
  }
  set count [llength $xs]
  if {$count == 0} {
    error "spares: no cell matches $patterns"
  }
  set low [expr {int(0.1 * ($count - 1))}]
  set high [expr {int(ceil(0.9 * ($count - 1)))}]
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  return [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}

# Points of a grid over a box, columns by rows, at the centres of its cells
proc spare_grid {box columns rows} {
  lassign $box x0 y0 x1 y1
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
    }
  }
  return $points
}

proc spare_inside {point box margin} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin}]
}

# Place the groups after global placement
# grids: a list of {box columns rows clock}. blocks: a list of {patterns count
# clock}, register blocks that get count groups of their own along their
# longer side, where the grid's points give way. Returns the group count.
proc spare_place {prefix grids blocks enable_name} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_name] getNet]
  set own {}
  set boxes {}
  foreach entry $blocks {
    lassign $entry patterns count clock
    set box [spare_module_box $block $patterns]
    lappend boxes $box
    lassign $box x0 y0 x1 y1
    for {set index 0} {$index < $count} {incr index} {
      set share [expr {($index + 1.0) / ($count + 1)}]
      if {$x1 - $x0 >= $y1 - $y0} {
        lappend own [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {($y0 + $y1) / 2.0}] $clock]
      } else {
        lappend own [list [expr {($x0 + $x1) / 2.0}] [expr {$y0 + $share * ($y1 - $y0)}] $clock]
      }
    }
    puts [format "spares: %s has box (%.1f, %.1f) (%.1f, %.1f) um and %d groups of its own" [join $patterns] {*}$box $count]
  }

  # Drop the grid's points inside a register block
  set points {}
  set dropped 0
  foreach entry $grids {
    lassign $entry box columns rows clock
    foreach point [spare_grid $box $columns $rows] {
      set inside 0
      foreach own_box $boxes {
        if {[spare_inside $point $own_box 4.0]} {
          set inside 1
        }
      }
      if {$inside} {
        incr dropped
      } else {
        lappend points [list {*}$point $clock]
      }
    }
  }

  # Create the groups
  set index 0
  set cells 0
  foreach point [concat $points $own] {
    lassign $point x y clock
    set clock_net [[$block findBTerm $clock] getNet]
    set name [format "%s_%02d" $prefix $index]
    incr cells [llength [spare_group $block $name $x $y $clock_net $enable_net]]
    incr index
  }
  puts "spares: $index groups of [expr {$cells / $index}] cells ($cells cells), [llength $points] on the grids ($dropped points given way), [llength $own] in register blocks"
  return $index
}

# Clock tree construction

# A clock tree here is built level by level from the sinks up. Each level
# groups the pins below it and puts one buffer at the centre of each group, so
# the depth is set by the plan and not by the builder. The cells are then kept
# from later repair, and the nets are marked as clock nets for the router.

# Point of a pin or an instance in microns
proc tree_iterm_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# STA name of an instance pin, with brackets escaped for get_pins
proc tree_pin_name {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  return [string map {\[ \\[ \] \\]} $name]
}

# Load pins of a net, leaving out its driver
proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Centre of a list of {item x y} points
proc tree_centre {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 1]}]
    set sum_y [expr {$sum_y + [lindex $point 2]}]
  }
  set count [llength $points]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Width and height of the box around a list of points
proc tree_span {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

# Cut a list of points in two halves by count, across its longer side
proc tree_halve {points} {
  lassign [tree_span $points] width height
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

# Split points into groups of at most max_count that span at most max_span
# microns on either side
proc tree_clusters {points max_count max_span} {
  lassign [tree_span $points] width height
  if {[llength $points] <= 1 || ([llength $points] <= $max_count && $width <= $max_span && $height <= $max_span)} {
    return [list $points]
  }
  set groups {}
  foreach half [tree_halve $points] {
    lappend groups {*}[tree_clusters $half $max_count $max_span]
  }
  return $groups
}

# Region of a point: the first region of a {name x0 y0 x1 y1 ...} list that
# holds it, or else the nearest one. Regions follow the floorplan, such as a
# logic band and the pin channels between macros, which a wire can't cross
# sideways below the band.
proc tree_region {regions x y} {
  set best ""
  set best_distance 1e30
  foreach {name x0 y0 x1 y1} $regions {
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0)}]
    if {$dx + $dy < $best_distance} {
      set best $name
      set best_distance [expr {$dx + $dy}]
    }
  }
  return $best
}

# Clusters as tree_clusters makes them, each inside one region
proc tree_region_clusters {points max_count max_span regions} {
  if {$regions eq ""} {
    return [tree_clusters $points $max_count $max_span]
  }
  set groups [dict create]
  foreach point $points {
    dict lappend groups [tree_region $regions [lindex $point 1] [lindex $point 2]] $point
  }
  set clusters {}
  dict for {name group} $groups {
    lappend clusters {*}[tree_clusters $group $max_count $max_span]
  }
  return $clusters
}

# Halve clusters until each one's load, as tree_load counts it, is at most
# max_load
proc tree_split_load {clusters max_load pin_cap macro_pin_cap wire_cap} {
  set groups {}
  foreach cluster $clusters {
    if {[llength $cluster] > 1 && [tree_load $cluster $pin_cap $macro_pin_cap $wire_cap] > $max_load} {
      lappend groups {*}[tree_split_load [tree_halve $cluster] $max_load $pin_cap $macro_pin_cap $wire_cap]
    } else {
      lappend groups $cluster
    }
  }
  return $groups
}

# Split points into 2^levels groups of equal count
proc tree_bisect {points levels} {
  if {$levels == 0 || [llength $points] <= 1} {
    return [list $points]
  }
  set groups {}
  foreach half [tree_halve $points] {
    lappend groups {*}[tree_bisect $half [expr {$levels - 1}]]
  }
  return $groups
}

# Put one buffer in front of a group of load pins, at a given point, and
# return the buffer's input pin. Every new cell and net is recorded in
# ::tree_cells and ::tree_nets.
proc tree_drive {iterms master point name} {
  set block [ord::get_db_block]
  set pins [lmap iterm $iterms {get_pins [tree_pin_name $iterm]}]
  set inst [insert_buffer -buffer_cell $master -load_pins $pins -location $point \
    -buffer_name $name -net_name ${name}_net -load_pins_on_diff_nets]
  set db_inst [$block findInst [get_full_name $inst]]
  set output [lindex [lmap iterm [$db_inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set input [lindex [lmap iterm [$db_inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  [$output getNet] setSigType CLOCK
  lappend ::tree_cells [$db_inst getName]
  lappend ::tree_nets [[$output getNet] getName]
  return $input
}

# Move an instance's centre to a point, leaving legalization for later
proc tree_move {inst point} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  set x [expr {round([lindex $point 0] * $dbu - [$master getWidth] / 2.0)}]
  set y [expr {round([lindex $point 1] * $dbu - [$master getHeight] / 2.0)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Points of a list of pins, each as {iterm x y}
proc tree_points {iterms} {
  return [lmap iterm $iterms {list $iterm {*}[tree_iterm_point $iterm]}]
}

# Load of a group of sinks in fF: their pins and a wire over the box around
# them. A macro's clock pin counts with its own capacitance.
proc tree_load {points pin_cap macro_pin_cap wire_cap} {
  lassign [tree_span $points] width height
  set load [expr {($width + $height) * $wire_cap}]
  foreach point $points {
    if {[[[[lindex $point 0] getInst] getMaster] isBlock]} {
      set load [expr {$load + $macro_pin_cap}]
    } else {
      set load [expr {$load + $pin_cap}]
    }
  }
  return $load
}

# Smallest buffer of a {load master ...} list that drives a load
proc tree_master {load masters} {
  foreach {limit master} $masters {
    if {$load <= $limit} {
      return $master
    }
  }
  return [lindex $masters end]
}

# Cells of the tree by master, one line each
proc tree_report_cells {label} {
  set block [ord::get_db_block]
  set counts [dict create]
  set names $::tree_cells
  if {[info exists ::tree_sizes]} {
    lappend names {*}[dict keys $::tree_sizes]
  }
  foreach name $names {
    dict incr counts [[[$block findInst $name] getMaster] getName]
  }
  foreach master [lsort [dict keys $counts]] {
    puts [format "clock tree %s: %4d %s" $label [dict get $counts $master] $master]
  }
}

# Copy a clock gate for a group of its sinks, and return the copy. The copy
# shares the gate's clock, enable and test enable, and drives the group from
# a net of its own, named apart from the cell, since netlist readers refuse a
# cell and a net of one name.
proc tree_copy_gate {gate iterms name} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  foreach pin {CLK ENA SE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block ${name}_gclk]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::tree_nets ${name}_gclk
  return $copy
}

# Build the register levels of a clock net: gates, leaves and branches
# Every cluster of a gated word gets a gate of its own at its centre. With
# gate_masters in the settings, the gate drives its cluster itself, sized for
# the load, and free flops are clustered under leaves, so that a gate and a
# leaf sit at one depth. Without them, each gate gets a leaf beside it and free
# flops get a leaf with a small buffer in front, which stands in for a gate.
# The gates and leaves or stand-ins are then clustered under branches, each
# driven from its centre. With regions in the settings, no cluster spans two.
# With gate_load, a gate whose sinks' estimated load is larger is then
# halved, each half with a gate of its own on the same branch. Pins in skip
# stay on the net. Returns the branch buffers' input pins.
proc tree_build_registers {net gate_pattern skip settings} {
  set regions {}
  set gate_masters {}
  set gate_load {}
  dict with settings {}
  set gates {}
  set free {}
  foreach iterm [tree_loads $net] {
    if {$iterm in $skip} {
      continue
    }
    if {[string match $gate_pattern [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [$iterm getInst]
    } else {
      lappend free $iterm
    }
  }

  # Copy each gate for the further clusters of its word
  set copies 0
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set clusters [tree_region_clusters [tree_points [tree_loads $gated]] $leaf_fanout $leaf_span $regions]
    foreach cluster [lrange $clusters 1 end] {
      lappend gates [tree_copy_gate $gate [lmap point $cluster {lindex $point 0}] [$gate getName]_copy[incr copies]]
    }
  }

  # Place each gate at the centre of its sinks, and size it or put its leaf
  # beside it
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    lappend ::tree_nets [$gated getName]
    set points [tree_points [tree_loads $gated]]
    set centre [tree_centre $points]
    tree_move $gate $centre
    set load [tree_load $points $pin_cap $macro_pin_cap $wire_cap]
    if {$gate_masters ne ""} {
      $gate swapMaster [[ord::get_db] findMaster [tree_master $load $gate_masters]]
      dict set ::tree_sizes [$gate getName] $gate_masters
    } else {
      tree_drive [lmap point $points {lindex $point 0}] [tree_master $load $leaf_masters] $centre clock_leaf
    }
  }

  # Cluster the free flops under leaves, with a stand-in each where gates
  # have leaves of their own
  set stand_ins {}
  foreach cluster [tree_region_clusters [tree_points $free] $leaf_fanout $leaf_span $regions] {
    set master [tree_master [tree_load $cluster $pin_cap $macro_pin_cap $wire_cap] $leaf_masters]
    set leaf [tree_drive [lmap point $cluster {lindex $point 0}] $master [tree_centre $cluster] clock_leaf]
    if {$gate_masters ne ""} {
      lappend stand_ins $leaf
    } else {
      lappend stand_ins [tree_drive [list $leaf] $match_master [tree_iterm_point $leaf] clock_match]
    }
  }
  puts "clock tree [$net getName]: [llength $gates] gates ($copies copies), [llength $free] free flops under [llength $stand_ins] leaves"

  # Group the gates and leaves or stand-ins under branches
  set sinks [concat [lmap gate $gates {$gate findITerm CLK}] $stand_ins]
  set branches {}
  foreach group [tree_region_clusters [tree_points $sinks] $branch_fanout $branch_span $regions] {
    lappend branches [tree_drive [lmap point $group {lindex $point 0}] $branch_master [tree_centre $group] clock_branch]
  }

  # Halve the gates that are too heavy for the largest gate
  # The halves hang on their gate's branch, which was formed with the whole
  # word, so that the levels above stay as they are without the split.
  if {$gate_load ne "" && $gate_masters ne ""} {
    set halved 0
    foreach gate $gates {
      set points [tree_points [tree_loads [[$gate findITerm GCLK] getNet]]]
      set clusters [tree_split_load [list $points] $gate_load $pin_cap $macro_pin_cap $wire_cap]
      if {[llength $clusters] < 2} {
        continue
      }
      set parts [list $gate]
      foreach cluster [lrange $clusters 1 end] {
        lappend parts [tree_copy_gate $gate [lmap point $cluster {lindex $point 0}] [$gate getName]_copy[incr copies]]
      }
      foreach part $parts cluster $clusters {
        tree_move $part [tree_centre $cluster]
        set load [tree_load $cluster $pin_cap $macro_pin_cap $wire_cap]
        $part swapMaster [[ord::get_db] findMaster [tree_master $load $gate_masters]]
        dict set ::tree_sizes [$part getName] $gate_masters
      }
      incr halved
    }
    puts "clock tree [$net getName]: $halved gates over $gate_load fF halved"
  }
  return $branches
}

# Keep the tree's cells and nets from later repair
# The gates stay free: kept, they barred repair from buffering the scan
# enable and enable nets that they share with the flops (scan enable slew
# up to 388 ps at SS in partition trial 4, limit 320 ps).
proc tree_keep {} {
  foreach name $::tree_cells {
    set_dont_touch [get_cells [string map {\[ \\[ \] \\]} $name]]
  }
  foreach name $::tree_nets {
    set_dont_touch [get_nets [string map {\[ \\[ \] \\]} $name]]
  }
}

# Size each leaf, and each gate that drives its sinks, up until the slew at
# its sinks is within a limit
# They were sized from an estimate of their wire. Timed on the placed wires,
# a driver whose sinks see a slower edge than the limit takes the next size of
# its list, for a few rounds. Leaves take leaf masters, and gates the list
# that ::tree_sizes gives them.
proc tree_size_leaves {limit masters rounds} {
  set block [ord::get_db_block]
  set drivers {}
  foreach name $::tree_cells {
    if {[string match clock_leaf* $name]} {
      lappend drivers $name [lmap {load master} $masters {set master}]
    }
  }
  if {[info exists ::tree_sizes]} {
    dict for {name list} $::tree_sizes {
      lappend drivers $name [lmap {load master} $list {set master}]
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set resized 0
    foreach {name sizes} $drivers {
      set inst [$block findInst $name]
      set worst 0.0
      foreach iterm [tree_loads [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]] {
        set slew [get_property [get_pins [tree_pin_name $iterm]] slew_max]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
      set index [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$worst > $limit && $index >= 0 && $index < [llength $sizes] - 1} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
        incr resized
      }
    }
    puts "clock tree: sizing round $round, $resized leaves and gates one size up"
    if {$resized == 0} {
      break
    }
  }
}

# Route the upper levels of a tree at double width and spacing, which halves
# their resistance
proc tree_wide_nets {patterns} {
  if {[[ord::get_db_block] findNonDefaultRule clock_double] eq "NULL"} {
    create_ndr -name clock_double -width *2 -spacing *2
  }
  set count 0
  foreach name $::tree_nets {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        assign_ndr -ndr clock_double -net $name
        incr count
        break
      }
    }
  }
  puts "clock tree: $count nets at double width"
}

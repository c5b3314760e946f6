# psv_top ECO-1 on the spare cells
# The edit list (ECO1_EDITS) comes from make eco1-count: each cell that an
# item adds, with the nets on its inputs, and each pin that it rewires. This
# stage finds the nets in release 1.2's final database, takes a spare of each
# cell's type in the groups nearest the logic of its item, connects it, and
# routes the changed nets while every other net keeps its wires.

set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl
set start_db [file normalize [file join [file dirname $build] psv_top final.odb]]
if {[info exists ::env(ECO1_START)]} {
  set start_db [file normalize $::env(ECO1_START)]
}
read_db $start_db
source $::platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "eco1: started from $start_db"
source $::env(ECO1_EDITS)
puts "eco1: [llength $eco1_cells] cells and [llength $eco1_rewires] rewired pins in $::env(ECO1_EDITS)"

proc pin_of {name pin} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no cell $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1: no pin $name/$pin"
  }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The net of an input port as the logic sees it: behind the port's own buffer
# where it has one
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco1: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

# The driver of a net: an output pin, or the port
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Existing net of a reference of the edit list
proc existing_net {reference} {
  lassign $reference kind name pin
  switch $kind {
    pin {
      # by its driver, or by its name where layout repair remapped the driver
      if {[$::block findInst $name] ne "NULL"} {
        set net [[pin_of $name $pin] getNet]
      } else {
        set net [$::block findNet [lindex $reference 3]]
        if {$net ne "NULL" && [driver_of $net] eq ""} {
          error "eco1: net [lindex $reference 3] of the remapped $name has no driver"
        }
      }
      if {$net eq "NULL"} {
        error "eco1: $name/$pin drives no net"
      }
      return $net
    }
    port {
      return [port_net $name]
    }
  }
  error "eco1: $reference is not an existing net"
}

# Clock port that a clock pin is driven from, through the tree's buffers,
# inverters and gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Spare groups and their free cells
# A gate is free while its inputs sit on the group's tie net; a flop, while
# its D does.
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_tie$} [$inst getName] -> group]} {
    dict set groups $group [centre $inst]
  }
}
proc free_spares {group master} {
  set tie_net [$::block findNet ${group}_low]
  set found {}
  foreach iterm [$tie_net getITerms] {
    set inst [$iterm getInst]
    if {[string match $master* [[$inst getMaster] getName]] && [lsearch $::taken [$inst getName]] < 0
        && [lsearch $found $inst] < 0} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
puts "eco1: [dict size $groups] spare groups"

# Existing cells that each item joins: drivers of its inputs and the cells
# whose pins it rewires
set joined {}
foreach cell $eco1_cells {
  lassign $cell item name kind master output inputs
  foreach {pin reference} $inputs {
    if {[lindex $reference 0] eq "pin"} {
      dict lappend joined $item [[driver_of [existing_net $reference]] getInst]
    }
  }
}
foreach rewire $eco1_rewires {
  lassign $rewire item name pin old new
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    dict lappend joined $item $inst
  }
  foreach reference [list $old $new] {
    if {[lindex $reference 0] eq "pin"} {
      dict lappend joined $item [[driver_of [existing_net $reference]] getInst]
    }
  }
}

# Take for each cell the free spare of its type nearest the centre of its
# item's logic; a flop must stand on the clock that the item names
set taken {}
set spare_of {}
set item_centre {}
dict for {item insts} $joined {
  set xs {}
  set ys {}
  foreach inst [lsort -unique $insts] {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  dict set item_centre $item [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  puts [format "eco1: item %s joins %d cells around (%.1f, %.1f) um" $item [llength [lsort -unique $insts]] \
    {*}[dict get $item_centre $item]]
}
foreach cell $eco1_cells {
  lassign $cell item name kind master output inputs
  lassign [dict get $item_centre $item] cx cy
  set stem [lindex [split $master _] 0]
  set clock ""
  if {$kind eq "SDFH"} {
    set stem SDFH
    set clock [lindex [dict get $inputs CLK] 1]
  }
  set best ""
  set best_distance 1e9
  dict for {group point} $groups {
    lassign $point gx gy
    set distance [expr {hypot($gx - $cx, $gy - $cy)}]
    if {$distance >= $best_distance} {
      continue
    }
    foreach inst [free_spares $group $stem] {
      if {$clock ne "" && [clock_root [$inst findITerm CLK]] ne $clock} {
        continue
      }
      set best $inst
      set best_distance $distance
      break
    }
  }
  if {$best eq ""} {
    error "eco1: no free $stem left for $name of item $item"
  }
  lappend taken [$best getName]
  dict set spare_of $name $best
  puts [format "eco1: item %s %s (%s) takes %s (%s), group %.1f um from the item's centre" \
    $item $name $kind [$best getName] [[$best getMaster] getName] $best_distance]
}

# Nets of the new cells: a new net on each gate's output, the chain's own net
# on a flop's QN
proc new_net {name} {
  set inst [dict get $::spare_of $name]
  set output [expr {[string match SDFH* [[$inst getMaster] getName]] ? "QN" : "Y"}]
  return [[$inst findITerm $output] getNet]
}
proc any_net {reference} {
  if {[lindex $reference 0] eq "cell"} {
    return [new_net [lindex $reference 1]]
  }
  return [existing_net $reference]
}

# Find each rewired pin's point in the layout: the pin itself, or the input
# of the buffers that layout repair put between it and its old driver, as
# far up as they serve that pin alone
proc rewire_point {name pin old} {
  set iterm [pin_of $name $pin]
  set target [existing_net $old]
  set point $iterm
  set alone 1
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq $target} {
      return $point
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      break
    }
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
      set alone 0
    }
    set iterm [[$driver getInst] findITerm A]
    if {$alone} {
      set point $iterm
    }
  }
  error "eco1: $name/$pin is not reached from [lindex $old 1]/[lindex $old 2] through buffers"
}

# Work out every connection before changing any
set connections {}
foreach cell $eco1_cells {
  lassign $cell item name kind master output inputs
  set inst [dict get $spare_of $name]
  foreach {pin reference} $inputs {
    if {$kind eq "SDFH" && $pin eq "CLK"} {
      continue
    }
    lappend connections [list $item [$inst findITerm $pin] $reference]
  }
  if {$kind ne "SDFH"} {
    lappend connections [list $item [$inst findITerm Y] [list output $name]]
  }
}
foreach rewire $eco1_rewires {
  lassign $rewire item name pin old new
  if {[dict exists $spare_of $name]} {
    lappend connections [list $item [[dict get $spare_of $name] findITerm $pin] $new]
  } else {
    lappend connections [list $item [rewire_point $name $pin $old] $new]
  }
}

# Nets whose pins change, to route; every other net is held
set changed_names {}
foreach connection $connections {
  lassign $connection item iterm reference
  if {[$iterm getNet] ne "NULL"} {
    lappend changed_names [[$iterm getNet] getName]
  }
  if {[lindex $reference 0] in {pin port}} {
    lappend changed_names [[existing_net $reference] getName]
  } elseif {[lindex $reference 0] eq "cell" && [string match SDFH* [[[dict get $spare_of [lindex $reference 1]] getMaster] getName]]} {
    lappend changed_names [[new_net [lindex $reference 1]] getName]
  }
}
set changed_names [lsort -unique $changed_names]
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact -sorted $changed_names [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set held [$net getName] [list [$wire getLength] [$wire count] [[$wire getBBox] ll] [[$wire getBBox] ur]]
  }
}
puts "eco1: [dict size $held] nets held, [llength $changed_names] nets change their pins"

# Connect
# Spare gates and tie nets are dont_touch, which also bars a connection
# (ODB-0370): the flag is lifted for the edit and set again after it.
global_route -start_incremental
set touched {}
foreach inst [dict values $spare_of] {
  if {[$inst isDoNotTouch]} {
    lappend touched $inst
    $inst setDoNotTouch 0
  }
}
set ties {}
foreach group [dict keys $groups] {
  set tie_net [$block findNet ${group}_low]
  if {[$tie_net isDoNotTouch]} {
    lappend ties $tie_net
    $tie_net setDoNotTouch 0
  }
}
set new_nets {}
foreach connection $connections {
  lassign $connection item iterm reference
  if {[lindex $reference 0] eq "output"} {
    set net [odb::dbNet_create $block [lindex $reference 1]_Y]
    $net setSigType SIGNAL
    $iterm disconnect
    $iterm connect $net
    lappend new_nets [$net getName]
  }
}
foreach connection $connections {
  lassign $connection item iterm reference
  if {[lindex $reference 0] eq "output"} {
    continue
  }
  set net [any_net $reference]
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "none" : [$old getName]}]
  $iterm disconnect
  $iterm connect $net
  puts "eco1: item $item [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from $old_name to [$net getName]"
}
foreach inst $touched {
  $inst setDoNotTouch 1
}

# List the new nets and the rewired pins of existing cells, whose paths are new
set file [open $build/reports/eco1_paths.txt w]
foreach name $new_nets {
  puts $file "net $name"
}
foreach connection $connections {
  lassign $connection item iterm reference
  set inst [$iterm getInst]
  if {[lindex $reference 0] ne "output" && ![string match spare_* [$inst getName]]} {
    puts $file "pin [$inst getName]/[[$iterm getMTerm] getName]"
  }
}
close $file
foreach net $ties {
  $net setDoNotTouch 1
}

# Each spare's distance from the centre of the cells that it joins
foreach cell $eco1_cells {
  lassign $cell item name kind master output inputs
  set inst [dict get $spare_of $name]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && ![string match spare_* [[$other getInst] getName]]} {
        lassign [centre [$other getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  lassign [centre $inst] x y
  if {[llength $xs]} {
    puts [format "eco1: item %s %s is %s (%s) at (%.1f, %.1f) um, %.1f um from the centre of the %d cells it joins" \
      $item $name [$inst getName] [[$inst getMaster] getName] $x $y \
      [expr {hypot($x - [tcl::mathop::+ {*}$xs] / [llength $xs], $y - [tcl::mathop::+ {*}$ys] / [llength $ys])}] [llength $xs]]
  } else {
    puts [format "eco1: item %s %s is %s (%s) at (%.1f, %.1f) um, joins spares only" \
      $item $name [$inst getName] [[$inst getMaster] getName] $x $y]
  }
}

# Destroy the wires of every net whose pins changed
set changed {}
foreach name [lsort -unique [concat $changed_names $new_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed $net
}
puts "eco1: [llength $changed] nets to route: [lmap net $changed {$net getName}]"
global_route -end_incremental

# Hold every other net as special wiring while the changed nets are routed
# The router otherwise moves neighbours, also with FIXED wires or dont_touch.
# Each held net keeps its own wire, which the router leaves alone on a special
# net, and gets a copy of its shapes as special wires for the route.
set itr [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set swires {}
foreach name [dict keys $held] {
  set net [$block findNet $name]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbWireShapeItr_begin $itr [$net getWire]
  while {[odb::dbWireShapeItr_next $itr $shape]} {
    if {[odb::dbShape_isVia $shape]} {
      lassign [odb::dbShape_getViaXY $shape] x y
      set via [odb::dbShape_getTechVia $shape]
      if {$via eq "NULL"} {
        set via [odb::dbShape_getVia $shape]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [odb::dbShape_getTechLayer $shape] [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] \
        [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape] NONE
    }
  }
  $net setSpecial
  lappend swires $swire
}
puts "eco1: [llength $swires] nets held as special wiring"

detailed_route -output_drc $build/reports/eco1_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_time_limit 1800 -verbose 1

# Give the held nets back their own wires
foreach swire $swires {
  set net [odb::dbSWire_getNet $swire]
  odb::dbSWire_destroy $swire
  $net clearSpecial
}

# Compare the held wires with the start
set moved {}
dict for {name figures} $held {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || $figures ne [list [$wire getLength] [$wire count] [[$wire getBBox] ll] [[$wire getBBox] ur]]} {
    lappend moved $name
  }
}
puts "eco1: [llength $moved] of [dict size $held] held nets changed their wires [lrange $moved 0 9]"
set unrouted {}
foreach net $changed {
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
puts "eco1: [expr {[llength $changed] - [llength $unrouted]}] of [llength $changed] changed nets routed $unrouted"
if {[llength $moved] || [llength $unrouted]} {
  error "eco1: held wires moved or changed nets left open"
}

# Check the routed layout with the held wires back in place
check_placement
set drc_report $build/reports/eco1_drc.rpt
drt::check_drc -output_file $drc_report
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [llength [regexp -all -inline -line {^\s*violation type} [read $file]]]
  close $file
}
puts "drc: $violations violations after the route"

# Write the database, netlists and layout
set physical [concat $::env(FILL_CELLS) $::env(TAP_CELL)]
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $physical $build/final.v
write_verilog -include_pwr_gnd -remove_cells $physical $build/final_pg.v

# Report timing on extracted wires
annotate_extracted final
report_stage eco1
if {$violations} {
  error "eco1: $violations violations after the route, see $drc_report"
}

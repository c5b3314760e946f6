# psv_warp ECO-1 on the spare cells

set ::clock_tree_built 1
set start_db [file normalize [file join [file dirname $::env(BUILD_DIR)] psv_warp final.odb]]
if {[info exists ::env(ECO1_START)]} {
  set start_db [file normalize $::env(ECO1_START)]
}
set stage_db $start_db
source [file join [file dirname [file normalize [info script]]] corners.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "eco1: started from $start_db"

# Gates of item 3 and the pins that they drive
# A net is named by the pin that drives it in release 1.2, or by the gate of
# this list that drives it. This is the mapping of make eco1-count: a write to
# word 19 (word_n, clear) and the reset now clear CLAMPS in place of the strip
# start (keep, keep_n), and the count stops at 0xFFFF through its hold term (stop).
set gates {
  word_n NAND2x1 {A _29393_/Y B _29399_/Y}
  clear  NOR2x1  {A word_n B _29426_/Y}
  keep   NOR2x1  {A reset_n$_DFF_P_/QN B clear}
  keep_n INVx1   {A keep}
  top_n  NAND2x1 {A _29950_/Y B _29954_/Y}
  stop   OAI22x1 {A1 _29947_/Y A2 top_n B1 hold_early$_SDFF_PP0_/QN B2 hold_early$_SDFF_PP0_/QN}
}
set loads {
  keep   {_29893_/B _29895_/B _29898_/A _29904_/C _29906_/A1 _29906_/B1 _29956_/A1 _29956_/B1}
  keep_n {_29890_/A _29900_/B}
  stop   {_29890_/B _29893_/A1 _29894_/A}
}

proc pin_of {name} {
  set slash [string last / $name]
  set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco1: no cell [string range $name 0 [expr {$slash - 1}]]"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco1: no pin $name"
  }
  return $iterm
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Find the group nearest the CLAMPS registers
# Distance runs from the centre of the registers to the nearest cell of a
# group, as make spare-cells measures it.
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[string match u_config.clamps* [$inst getName]]} {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
}
if {[llength $xs] != 16} {
  error "eco1: [llength $xs] CLAMPS registers found, not 16"
}
set clamps_x [expr {[tcl::mathop::+ {*}$xs] / 16.0}]
set clamps_y [expr {[tcl::mathop::+ {*}$ys] / 16.0}]
set nearest {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_} [$inst getName] -> group]} {
    lassign [centre $inst] x y
    set distance [expr {hypot($x - $clamps_x, $y - $clamps_y)}]
    if {![dict exists $nearest $group] || [dict get $nearest $group] > $distance} {
      dict set nearest $group $distance
    }
  }
}
set group [lindex [lsort -stride 2 -index 1 -real $nearest] 0]
puts [format "eco1: CLAMPS registers at (%.1f, %.1f) um, nearest group %s at %.1f um" \
  $clamps_x $clamps_y $group [dict get $nearest $group]]

# Take the group's gates in name order, one for each gate of the list
set tie_net [$block findNet ${group}_low]
set spares {}
set taken {}
foreach {role master pins} $gates {
  set found ""
  foreach iterm [$tie_net getITerms] {
    set inst [$iterm getInst]
    if {[string match $master* [[$inst getMaster] getName]] && [lsearch $taken [$inst getName]] < 0} {
      if {$found eq "" || [string compare [$inst getName] [$found getName]] < 0} {
        set found $inst
      }
    }
  }
  if {$found eq ""} {
    error "eco1: $group has no free $master for $role"
  }
  lappend taken [$found getName]
  dict set spares $role $found
}

# Note the wires of every other net, to compare after the route
set changed_names [list ${group}_low]
foreach {role master pins} $gates {
  foreach {pin source} $pins {
    if {![dict exists $spares $source]} {
      lappend changed_names [[[pin_of $source] getNet] getName]
    }
  }
}
foreach {role names} $loads {
  foreach name $names {
    lappend changed_names [[[pin_of $name] getNet] getName]
  }
}
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $changed_names [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set held [$net getName] [list [$wire getLength] [$wire count] [[$wire getBBox] ll] [[$wire getBBox] ur]]
  }
}
puts "eco1: [dict size $held] nets held, [llength [lsort -unique $changed_names]] nets to route before the new ones"

# Connect the gates
# The spare gates and their tie net are dont_touch, which also bars a
# connection (ODB-0370), so the flag is lifted for the edit and set again
# after it.
global_route -start_incremental
$tie_net setDoNotTouch 0
set new_nets {}
foreach {role master pins} $gates {
  set inst [dict get $spares $role]
  $inst setDoNotTouch 0
  set net [odb::dbNet_create $block eco1_clamps_$role]
  $net setSigType SIGNAL
  dict set new_nets $role $net
  [$inst findITerm Y] connect $net
}
foreach {role master pins} $gates {
  set inst [dict get $spares $role]
  foreach {pin source} $pins {
    if {[dict exists $new_nets $source]} {
      set net [dict get $new_nets $source]
    } else {
      set net [[pin_of $source] getNet]
    }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  $inst setDoNotTouch 1
}
$tie_net setDoNotTouch 1

# Move the loads to the new nets
foreach {role names} $loads {
  foreach name $names {
    set iterm [pin_of $name]
    set old [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [dict get $new_nets $role]
    puts "eco1: $name from $old to eco1_clamps_$role"
  }
}

# Report each gate and its distance from the cells it joins
foreach {role master pins} $gates {
  set inst [dict get $spares $role]
  set net [dict get $new_nets $role]
  set xs {}
  set ys {}
  foreach iterm [concat [$net getITerms] [lmap {pin source} $pins {expr {[dict exists $new_nets $source] ? "" : [pin_of $source]}}]] {
    if {$iterm eq "" || [$iterm getInst] eq $inst} {
      continue
    }
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  lassign [centre $inst] x y
  set distance [expr {hypot($x - [tcl::mathop::+ {*}$xs] / [llength $xs], $y - [tcl::mathop::+ {*}$ys] / [llength $ys])}]
  puts [format "eco1: %s is %s (%s) at (%.1f, %.1f) um, %.1f um from the centre of the %d cells it joins" \
    $role [$inst getName] [[$inst getMaster] getName] $x $y $distance [llength $xs]]
}

# Destroy the wires of every net whose pins changed
set changed {}
foreach name [lsort -unique [concat $changed_names [lmap net [dict values $new_nets] {$net getName}]]] {
  set net [$block findNet $name]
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

# The router's own count lists every held cut twice, once for the wire and
# once for its special copy, so the check after the route below is the one
# that counts.
detailed_route -output_drc [file join $build_dir reports eco1_route_drc.rpt] \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -droute_time_limit 1200 -verbose 1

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
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "eco1: [expr {[llength $changed] - [llength $unrouted]}] of [llength $changed] changed nets routed $unrouted"
if {[llength $moved] || [llength $unrouted]} {
  error "eco1: held wires moved or changed nets left open"
}

# Check the routed layout with the held wires back in place
check_placement
set drc_report [file join $build_dir reports eco1_drc.rpt]
drt::check_drc -output_file $drc_report
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [llength [regexp -all -inline -line {^\s*violation type} [read $file]]]
  close $file
}
puts "drc: $violations violations after the route"

# Write the database, netlists and layout
write_db [file join $build_dir final.odb]
write_def [file join $build_dir final.def]
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] [file join $build_dir final.v]
write_verilog -include_pwr_gnd -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] \
  [file join $build_dir final_pg.v]

# Report timing on extracted wires
annotate_extracted [file join $build_dir final.spef]
report_stage eco1
if {$violations} {
  error "eco1: $violations violations after the route, see $drc_report"
}

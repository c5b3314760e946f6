# psv_warp clock tree by plan

source [file join $flow_dir .. common clock_tree.tcl]
set ::tree_cells {}
set ::tree_nets {}
set ::tree_sizes [dict create]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# Regions of the floorplan: the logic band above the macros, and the pin
# channels between the macro pairs. Below the band a wire can't cross a macro
# sideways (M4 is blocked there and M5 runs north), so a net that joins two
# channels runs up to the band and back down.
set macro_boxes {}
set band_y 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    set band_y [expr {max($band_y, double([$box yMax]) / $dbu + $macro_halo)}]
  }
}
set die [$block getDieArea]
set die_x [expr {double([$die xMax]) / $dbu}]
set die_y [expr {double([$die yMax]) / $dbu}]
set regions [list band 0.0 $band_y $die_x $die_y]
set channels {}
set macro_boxes [lsort -real -index 0 $macro_boxes]
foreach left [lrange $macro_boxes 0 end-1] right [lrange $macro_boxes 1 end] {
  set x0 [lindex $left 1]
  set x1 [lindex $right 0]
  if {$x1 - $x0 > 1.0} {
    set name channel[llength $channels]
    lappend channels $name [expr {($x0 + $x1) / 2.0}]
    lappend regions $name $x0 0.0 $x1 $band_y
  }
}
puts [format "clock tree: band from %.2f um, %d channels" $band_y [expr {[llength $channels] / 2}]]

# Build the gates, leaves and branches over the band and in each channel
set settings [dict create leaf_fanout $tree_leaf_fanout leaf_span $tree_leaf_span leaf_masters $tree_leaf_masters \
  pin_cap $tree_pin_cap macro_pin_cap $tree_macro_pin_cap wire_cap $tree_wire_cap match_master $tree_match_master \
  branch_master $tree_branch_master branch_fanout $tree_branch_fanout branch_span $tree_branch_span \
  regions $regions gate_masters $tree_gate_masters]
set branches [tree_build_registers $clock_net $clock_gate_master {} $settings]

# Feed each channel's branches from a buffer at its mouth, so that its nets
# run straight down the channel
set upper {}
set by_channel [dict create]
foreach point [tree_points $branches] {
  set region [tree_region $regions [lindex $point 1] [lindex $point 2]]
  if {$region eq "band"} {
    lappend upper [lindex $point 0]
  } else {
    dict lappend by_channel $region [lindex $point 0]
  }
}
dict for {name pins} $by_channel {
  set mouth [list [dict get $channels $name] [expr {$band_y + 1.0}]]
  lappend upper [tree_drive $pins $tree_branch_master $mouth clock_mouth]
}

# Join the branches and mouths in quarters, each driven from its centre,
# kept inside the band
set quarters {}
foreach group [tree_bisect [tree_points $upper] $tree_quarter_levels] {
  lassign [tree_centre $group] x y
  set y [expr {max($y, $band_y + 1.0)}]
  lappend quarters [tree_drive [lmap point $group {lindex $point 0}] $tree_trunk_master [list $x $y] clock_quarter]
}

# Drive the quarters from a root buffer at the clock pin
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
tree_drive $quarters $tree_trunk_master [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] clock_root
lappend ::tree_nets [$clock_net getName]
puts "clock tree: [llength $branches] branches, [dict size $by_channel] mouths, [llength $quarters] quarters"
tree_report_cells partition

# Legalize, size the leaves and gates for the slew limit at SS, route the
# root's, quarters', mouths' and branches' nets wide, then keep the tree from
# later repair
global_connect
detailed_placement
set_propagated_clock [all_clocks]
tree_size_leaves $tree_leaf_slew $tree_leaf_masters 3
tree_report_cells sized
tree_wide_nets {clock_root_net* clock_quarter_net* clock_mouth_net* clock_branch_net*}
tree_keep

# psv_warp clock tree by plan

source [file join $flow_dir .. common clock_tree.tcl]
set ::tree_cells {}
set ::tree_nets {}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# Build the gates, leaves and branches over the logic band and pin channels
set settings [dict create leaf_fanout $tree_leaf_fanout leaf_span $tree_leaf_span leaf_masters $tree_leaf_masters \
  pin_cap $tree_pin_cap macro_pin_cap $tree_macro_pin_cap wire_cap $tree_wire_cap match_master $tree_match_master \
  branch_master $tree_branch_master branch_fanout $tree_branch_fanout branch_span $tree_branch_span]
set branches [tree_build_registers $clock_net $clock_gate_master {} $settings]

# Join the branches in quarters, each driven from its centre
set quarters {}
foreach group [tree_bisect [tree_points $branches] $tree_quarter_levels] {
  lappend quarters [tree_drive [lmap point $group {lindex $point 0}] $tree_trunk_master [tree_centre $group] clock_quarter]
}

# Drive the quarters from a root buffer at the clock pin
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
tree_drive $quarters $tree_trunk_master [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] clock_root
lappend ::tree_nets [$clock_net getName]
puts "clock tree: [llength $branches] branches, [llength $quarters] quarters"
tree_report_cells partition

# Legalize, size the leaves for the slew limit at SS, route the root's and
# the quarters' nets wide, then keep the tree from later repair
global_connect
detailed_placement
set_propagated_clock [all_clocks]
tree_size_leaves $tree_leaf_slew $tree_leaf_masters 3
tree_wide_nets {clock_root_net* clock_quarter_net* clock_branch_net*}
tree_keep

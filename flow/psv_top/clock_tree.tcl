# psv_top clock trees by plan

source [file join [file dirname [file dirname [file normalize [info script]]]] common clock_tree.tcl]
set ::tree_cells {}
set ::tree_nets {}
set block [ord::get_db_block]

# Tree settings
# The hub's leaves and branches follow the partition's plan. The trunk, the
# spine and the taps are held to M5 to M7, whose resistance is half of M2's
# or less.
set tree_settings [dict create leaf_fanout 32 leaf_span 40.0 \
  leaf_masters {10 BUFx4_ASAP7_75t_L 20 BUFx8_ASAP7_75t_L 30 BUFx12f_ASAP7_75t_L 1e9 BUFx16f_ASAP7_75t_L} \
  pin_cap 0.5 macro_pin_cap 25.0 wire_cap 0.25 match_master BUFx2_ASAP7_75t_R \
  branch_master BUFx16f_ASAP7_75t_L branch_fanout 16 branch_span 50.0]
set tree_master BUFx16f_ASAP7_75t_L
set tree_delay_master BUFx4_ASAP7_75t_L
set tree_long_layers M5-M7
set tree_repeater_reach 160.0
# A BUFx4 delay stage with its short wire, at SS
set tree_stage_delay 21.0

# Find the floorplan's channels and strip
proc warp_box {index} {
  set box [[[ord::get_db_block] findInst u_warp$index] getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set hub_y [expr {([lindex [warp_box 0] 3] + [lindex [warp_box 3] 1]) / 2}]
set channel_x [expr {([lindex [warp_box 1] 2] + [lindex [warp_box 2] 0]) / 2}]
puts [format "clock tree: trunk channel at x = %.1f um, hub strip at y = %.1f um" $channel_x $hub_y]

# Read the clock's mean delay inside the partition from its slow view: the
# middle of the first entries of the clock pin's shortest and longest clock
# tree paths
proc warp_clock_latency {} {
  foreach lib $::env(PSV_WARP_LIBS) {
    set file [open $lib]
    set text [read $file]
    close $file
    set pattern {%s_clock_tree_path\s*;\s*cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"\s*([0-9.eE+-]+)}
    if {[regexp [format $pattern min] $text -> shortest] && [regexp [format $pattern max] $text -> longest]} {
      return [expr {($shortest + $longest) / 2.0}]
    }
  }
  error "clock tree: no clock tree path in the partition's view $::env(PSV_WARP_LIBS)"
}

# Drive a net's loads through repeaters spaced along a straight run from a
# point to the loads' centre, and return the first repeater's input
proc tree_run {iterms from name} {
  set to [tree_centre [tree_points $iterms]]
  set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  set count [expr {max(1, int(ceil($length / $::tree_repeater_reach)))}]
  set loads $iterms
  for {set step $count} {$step >= 1} {incr step -1} {
    set share [expr {double($step - 1) / $count}]
    set x [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $share}]
    set y [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $share}]
    set loads [list [tree_drive $loads $::tree_master [list $x $y] $name]]
  }
  return [lindex $loads 0]
}

# Place the partitions' side of the core clock
# Each column's tap in the hub strip drives the pins of rows 0 and 1, which
# face the strip, and the pin of row 2, whose wire crosses row 1 on M6 and
# M7 unbuffered. The spine reaches each tap from the trunk's end through
# repeaters.
set clock_net [[$block findBTerm clk] getNet]
set spine_start [list $channel_x $hub_y]
set spine {}
foreach column {0 1 2} {
  set loads {}
  foreach index [list $column [expr {$column + 3}] [expr {$column + 6}]] {
    if {[$block findInst u_warp$index] ne "NULL"} {
      lappend loads [[$block findInst u_warp$index] findITerm clk]
    }
  }
  lassign [tree_iterm_point [lindex $loads 0]] tap_x
  set tap [tree_drive $loads $tree_master [list $tap_x $hub_y] clock_tap]
  lappend spine [tree_run [list $tap] $spine_start clock_spine]
}

# Build the hub registers' gates, leaves and branches, and join the branches
# in quarters along the strip
set branches [tree_build_registers $clock_net ICG* $spine $tree_settings]
# Each quarter is reached from the trunk's end through repeaters of its own.
set quarters {}
foreach group [tree_bisect [tree_points $branches] 2] {
  set quarter [tree_drive [lmap point $group {lindex $point 0}] $tree_master [tree_centre $group] clock_quarter]
  lappend quarters [tree_run [list $quarter] $spine_start clock_hub_run]
}
set hub_root [tree_drive $quarters $tree_master $spine_start clock_hub]

# Join the spine and the hub at the trunk's end, and bring the trunk up the
# channel from the port
set junction [tree_drive [concat $spine [list $hub_root]] $tree_master $spine_start clock_junction]
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
set port_point [list [um $port_x] [um $port_y]]
tree_run [list $junction] $port_point clock_trunk
lappend ::tree_nets clk

# Build the fabric clock's tree the same way, rooted at its own port
set fabric_net [[$block findBTerm hclk] getNet]
set fabric_branches [tree_build_registers $fabric_net ICG* {} $tree_settings]
set fabric_root [tree_drive $fabric_branches $tree_master [tree_centre [tree_points $fabric_branches]] clock_fabric]
lassign [[$block findBTerm hclk] getFirstPinLocation] found port_x port_y
tree_run [list $fabric_root] [list [um $port_x] [um $port_y]] clock_fabric_trunk
lappend ::tree_nets hclk
tree_report_cells top

# Hold long wires to the upper layers
# Estimates then take those layers' resistance as well.
set long_nets {}
foreach name $::tree_nets {
  if {[regexp {^clock_(trunk|spine|junction|tap|hub_run|fabric_trunk)_net} $name]} {
    lappend long_nets [get_nets [string map {\[ \\[ \] \\]} $name]]
  }
}
set_net_routing -layers $tree_long_layers $long_nets
tree_wide_nets {clock_trunk_net* clock_spine_net* clock_junction_net* clock_tap_net* clock_hub_run_net*}

# Legalize, then time the trees
global_connect
legalize_in_hub
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# Bring every partition pin to the latest one's arrival at SS
# A pin that leads gets as many delay buffers in front of it as its lead
# holds stage delays, rounded to the nearest.
set arrivals [clock_arrivals slow]
set lates [lmap index {0 1 2 3 4 5 6 7} {lindex [dict get $arrivals u_warp$index] 1}]
set latest [tcl::mathfunc::max {*}$lates]
foreach index {0 1 2 3 4 5 6 7} late $lates {
  set stages [expr {int(round(($latest - $late) / $tree_stage_delay))}]
  set pin [[$block findInst u_warp$index] findITerm clk]
  for {set stage 0} {$stage < $stages} {incr stage} {
    tree_drive [list $pin] $tree_delay_master [tree_iterm_point $pin] clock_balance
  }
  puts [format "clock tree: u_warp%d pin at %.1f ps, %.1f ps before the latest, %d delay stages" $index $late \
    [expr {$latest - $late}] $stages]
}
global_connect
legalize_in_hub
estimate_parasitics -placement
report_clock_arrivals

# Hold the hub's registers no earlier than the partitions' registers
# The partition's view gives the clock's delay inside it. Delay buffers go
# in front of the hub's root until its registers' mean arrival at SS is at
# least the latest pin's arrival plus that delay.
set arrivals [clock_arrivals slow]
set latest [tcl::mathfunc::max {*}[lmap index {0 1 2 3 4 5 6 7} {lindex [dict get $arrivals u_warp$index] 1}]]
set inside [warp_clock_latency]
set hub_mean [lindex [dict get $arrivals hub] 2]
set stages [expr {max(0, int(ceil(($latest + $inside - $hub_mean) / $tree_stage_delay)))}]
set hub_input $hub_root
for {set stage 0} {$stage < $stages} {incr stage} {
  set hub_input [tree_drive [list $hub_input] $tree_delay_master $spine_start clock_hub_delay]
}
global_connect
legalize_in_hub
estimate_parasitics -placement
set hub_mean [lindex [dict get [clock_arrivals slow] hub] 2]
puts [format "clock tree: hub registers at %.1f ps mean, partition registers at %.1f + %.1f ps, %d delay stages" \
  $hub_mean $latest $inside $stages]

# Keep the tree from later repair
tree_keep

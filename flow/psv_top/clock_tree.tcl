# psv_top clock trees by plan

source [file join [file dirname [file dirname [file normalize [info script]]]] common clock_tree.tcl]
source [file join [file dirname [file normalize [info script]]] clock_balance.tcl]
set ::tree_cells {}
set ::tree_nets {}
set ::tree_sizes [dict create]
set block [ord::get_db_block]

# Tree settings
# The hub's leaves and branches follow the partition's plan. The trunk, the
# spine and the taps are held to M5 to M7, whose resistance is half of M2's
# or less.
set tree_settings [dict create leaf_fanout 32 leaf_span 40.0 \
  leaf_masters {10 BUFx4_ASAP7_75t_L 20 BUFx8_ASAP7_75t_L 30 BUFx12f_ASAP7_75t_L 1e9 BUFx16f_ASAP7_75t_L} \
  pin_cap 0.5 macro_pin_cap 25.0 wire_cap 0.25 match_master BUFx2_ASAP7_75t_R \
  branch_master BUFx16f_ASAP7_75t_L branch_fanout 16 branch_span 50.0 \
  gate_masters {5 ICGx1_ASAP7_75t_L 10 ICGx2_ASAP7_75t_L 15 ICGx3_ASAP7_75t_L 20 ICGx4_ASAP7_75t_L 1e9 ICGx5_ASAP7_75t_L}]

# Halve the gated words that the largest gate can't drive
# Repair later upsizes many of a word's flops (SDFHx4 takes 0.65 fF at CLK
# against 0.49). In the release 1.1 sign-off, the nine ICGx5 gates whose words
# this estimate puts above 24 fF read up to 59.3 ps of clock slew at TT, on a
# word 37 um wide along the strip. With the spares, a word estimated just
# under 24 fF here came to 24.0 fF on the final places and read 60.8 ps, so
# the words over 20 fF are halved.
if {$::env(BASE_PLAN) eq "1p2"} {
  dict set tree_settings gate_load 20.0
}
set tree_master BUFx16f_ASAP7_75t_L
set tree_delay_master BUFx4_ASAP7_75t_L
set tree_long_layers M5-M7
set tree_strip_layers M6-M7
set tree_repeater_reach 200.0
# A BUFx4 delay stage with its short wire, at SS: 25 to 26 ps on the
# extracted wires of top trial 4
set tree_stage_delay 26.0

# Find the floorplan's channels and strip
proc warp_box {index} {
  set box [[[ord::get_db_block] findInst u_warp$index] getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set hub_y [expr {([lindex [warp_box 0] 3] + [lindex [warp_box 3] 1]) / 2}]
set channel_x [expr {([lindex [warp_box 1] 2] + [lindex [warp_box 2] 0]) / 2}]
puts [format "clock tree: trunk channel at x = %.1f um, hub strip at y = %.1f um" $channel_x $hub_y]

# Drive a group of loads from a point through repeaters spaced evenly along
# the straight run to the loads' centre, none at either end, so that no run
# is longer than the repeaters' reach. Returns the pins that the driver at the
# point drives: the first repeater's input, or the loads where the run is
# short enough.
proc tree_run {iterms from name} {
  set to [tree_centre [tree_points $iterms]]
  set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  set count [expr {max(0, int(ceil($length / $::tree_repeater_reach)) - 1)}]
  set loads $iterms
  for {set step $count} {$step >= 1} {incr step -1} {
    set share [expr {double($step) / ($count + 1)}]
    set x [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $share}]
    set y [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $share}]
    set loads [list [tree_drive $loads $::tree_master [list $x $y] $name]]
  }
  return $loads
}

# Place the partitions' side of the core clock
# Each column's tap in the hub strip drives the pins of rows 0 and 1, which
# face the strip, and the pin of row 2, whose wire crosses row 1 on M6 and
# M7 unbuffered. Two buffers at the trunk's end drive the spine: the west one
# runs one wire past column 1's tap to the repeater that reaches column 0,
# and the east one reaches column 2's tap and the hub's root.
set clock_net [[$block findBTerm clk] getNet]
set spine_start [list $channel_x $hub_y]
set taps {}
foreach column {0 1 2} {
  set loads {}
  foreach index [list $column [expr {$column + 3}] [expr {$column + 6}]] {
    if {[$block findInst u_warp$index] ne "NULL"} {
      lappend loads [[$block findInst u_warp$index] findITerm clk]
    }
  }
  lassign [tree_iterm_point [lindex $loads 0]] tap_x
  set tap_point [list $tap_x $hub_y]
  dict set taps $column [list [tree_drive $loads $tree_master $tap_point clock_tap] $tap_point]
}
set west {}
set east {}
foreach column {0 1 2} {
  lassign [dict get $taps $column] tap tap_point
  set loads [tree_run [list $tap] $spine_start clock_spine]
  if {[lindex $tap_point 0] < $channel_x} {
    lappend west {*}$loads
  } else {
    lappend east {*}$loads
  }
}

# Build the hub registers' gates, leaves and branches, and join the branches
# in quarters along the strip
# The quarters hang on an H along the strip: each pair of quarters on a half
# buffer midway between them, the two halves on the hub's root midway between
# them, so that every quarter is reached through the same cells and about the
# same wire. Hung on a root at the trunk's end through none, one or two
# repeaters, the quarters were balanced with chains of up to 13 delay
# buffers, whose delay falls faster towards FF than the wire's: in the first
# full 1p1 build two quarters balanced at SS stood 100 ps apart at FF, and
# sign-off read hold 9.9 ps short between them.
set branches [tree_build_registers $clock_net ICG* [concat $west $east] $tree_settings]
set quarter_inputs {}
set quarter_points {}
foreach group [tree_bisect [tree_points $branches] 2] {
  lappend quarter_points [tree_centre $group]
  lappend quarter_inputs [tree_drive [lmap point $group {lindex $point 0}] $tree_master [tree_centre $group] clock_quarter]
}
proc tree_midpoint {a b y} {
  return [list [expr {([lindex $a 0] + [lindex $b 0]) / 2.0}] $y]
}
set half_inputs {}
set half_points {}
foreach {first second} {0 1 2 3} {
  set point [tree_midpoint [lindex $quarter_points $first] [lindex $quarter_points $second] $hub_y]
  set loads [concat [tree_run [list [lindex $quarter_inputs $first]] $point clock_hub_run] \
    [tree_run [list [lindex $quarter_inputs $second]] $point clock_hub_run]]
  lappend half_points $point
  lappend half_inputs [tree_drive $loads $tree_master $point clock_half]
}
set root_point [tree_midpoint [lindex $half_points 0] [lindex $half_points 1] $hub_y]
set loads [concat [tree_run [list [lindex $half_inputs 0]] $root_point clock_hub_run] \
  [tree_run [list [lindex $half_inputs 1]] $root_point clock_hub_run]]
set hub_root [tree_drive $loads $tree_master $root_point clock_hub]
lappend east {*}[tree_run [list $hub_root] $spine_start clock_hub_run]

# Join the spine's two halves at the trunk's end, and bring the trunk up the
# channel from a buffer at the port
set junction [list [tree_drive $west $tree_master $spine_start clock_junction] \
  [tree_drive $east $tree_master $spine_start clock_junction]]
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
set port_point [list [um $port_x] [um $port_y]]
tree_drive [tree_run $junction $port_point clock_trunk] $tree_master $port_point clock_trunk
lappend ::tree_nets clk

# Build the fabric clock's tree the same way, rooted at its own port
set fabric_net [[$block findBTerm hclk] getNet]
set fabric_branches [tree_build_registers $fabric_net ICG* {} $tree_settings]
set fabric_root [tree_drive $fabric_branches $tree_master [tree_centre [tree_points $fabric_branches]] clock_fabric]
lassign [[$block findBTerm hclk] getFirstPinLocation] found port_x port_y
set port_point [list [um $port_x] [um $port_y]]
tree_drive [tree_run [list $fabric_root] $port_point clock_fabric_trunk] $tree_master $port_point clock_fabric_trunk
lappend ::tree_nets hclk
tree_report_cells top

# Hold long wires to the upper layers
# Estimates then take those layers' resistance as well. The runs along the
# strip are held to M6 and M7: on M5 to M7 the spine's west half took M2 and
# M4 for part of its way, and its 178 um took 65 ps on the extracted wires of
# top trial 4, where a tap's 178 um on M7 took 25 ps.
set long_nets {}
set strip_nets {}
foreach name $::tree_nets {
  set net [get_nets [string map {\[ \\[ \] \\]} $name]]
  if {[regexp {^clock_(spine|junction|hub_run|half)_net} $name]} {
    lappend strip_nets $net
  } elseif {[regexp {^clock_(trunk|tap|fabric_trunk)_net} $name]} {
    lappend long_nets $net
  }
}
net_layer_range $tree_long_layers $long_nets
net_layer_range $tree_strip_layers $strip_nets
tree_wide_nets {clock_trunk_net* clock_spine_net* clock_junction_net* clock_tap_net* clock_hub_run_net* clock_half_net*}

# Legalize, then time the trees
global_connect
legalize_in_hub
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
tree_size_leaves 50.0 [dict get $tree_settings leaf_masters] 3

proc estimate_clock_wires {} {
  estimate_parasitics -placement
}

# Balance the partition pins and the hub on the placed wires, each one stage
# short: global route adds what its wires show to be missing, since stages
# can be added there but not taken out.
balance_partition_pins $tree_stage_delay 1
balance_quarters $tree_stage_delay 1
balance_hub $tree_stage_delay 1

# Keep the tree from later repair
tree_keep

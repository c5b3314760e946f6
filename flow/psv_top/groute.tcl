# psv_top global route

set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl
load_stage 4_cts
set block [ord::get_db_block]

# Route globally
# Overflow stops the stage here, because the detailed router would not close
# on it.
global_route -verbose -congestion_report_file $build/reports/groute_congestion.rpt
estimate_parasitics -global_routing
read_constraints
report_stage groute_first
report_clock_arrivals

# Repair setup on the global routes
# Slew and load were repaired on the placement. Run again here, that repair
# buffered 30,000 nets over the partitions, which no limit asked for, and
# setup then began 2 ns short. Hold is left to the repair on extracted
# wires, because on global routes the clock arrivals can still be tens of
# picoseconds off, and hold buffers placed for that error cost setup and
# tracks in the hub strip.
global_route -start_incremental

# The 1p1 plan balances the partition pins when its tree is built.
if {$::env(CLOCK_PLAN) eq "1p0"} {
  # Balance each partition clock between its inputs and its outputs
  # Routed, the hub's deep tree slows more than the trunks to the partitions'
  # pins, which then lead the hub registers by 70 to 110 ps more than the tree
  # was built for. Delay before a partition's clock pin gives its outputs to
  # the hub that much less time and its inputs that much more. Each pin gets
  # the chain of buffers that brings the worst setup slack of its inputs and
  # of its outputs level, up to the lead that it gained. Restoring the whole
  # lead left the column sums 130 ps short behind row 2's results, and none
  # left the feature inputs of u_warp0 160 ps short. Hold is left to the
  # repair on extracted wires. A BUFx4 stage with its short wire takes 25 to
  # 31 ps at SS on the global routes.
  set stage_delay 28.0
  set arrivals [clock_arrivals slow]
  set hub_mean [lindex [dict get $arrivals hub] 2]
  foreach index {0 1 2 3 4 5 6 7} {
    set instance u_warp$index
    set pin $instance/clk
    set built [[odb::dbDoubleProperty_find $block clock_lead_$instance] getValue]
    set excess [expr {$hub_mean - [lindex [dict get $arrivals $instance] 1] - $built}]
    set input_slack [get_property [lindex [find_timing_paths -path_delay max \
      -to [get_pins $instance/* -filter "direction == input"] -group_path_count 1] 0] slack]
    set output_slack [get_property [lindex [find_timing_paths -path_delay max \
      -through [get_pins $instance/* -filter "direction == output"] -group_path_count 1] 0] slack]
    set delay [expr {min(max(($output_slack - $input_slack) / 2, 0.0), max($excess, 0.0))}]
    set stages [expr {int(round($delay / $stage_delay))}]
    lassign [[[$block findInst $instance] findITerm clk] getAvgXY] found x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_buffer -buffer_cell [lindex $::env(CLOCK_BUFFERS) 0] -load_pins [get_pins $pin] \
        -location [list [um $x] [um $y]] -buffer_name clock_delay_$instance -net_name clock_delay_$instance
    }
    puts [format "repair: %s clock %.1f ps early, inputs %.1f ps, outputs %.1f ps, %d delay stages" \
      $instance $excess $input_slack $output_slack $stages]
  }
  detailed_placement
  estimate_parasitics -global_routing
  report_clock_arrivals
} else {
  # Balance the partition pins and the hub again on the global routes, which
  # in top trial 4 put the pins 20 to 60 ps from where the placed wires had
  # them. The tree's stage left each one stage short.
  source [file join [file dirname [file dirname [file normalize [info script]]]] common clock_tree.tcl]
  source [file join [file dirname [file normalize [info script]]] clock_balance.tcl]
  set ::tree_cells {}
  set ::tree_nets {}
  set ::tree_delay_master BUFx4_ASAP7_75t_L
  proc estimate_clock_wires {} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    read_constraints
    global_route -start_incremental
  }
  # The hub quarters wait for the extracted wires (finishing repair): on the
  # global routes the strip's west run read 155 ps slower than routed, and
  # the stages added here for it left the other quarters 150 ps late.
  balance_partition_pins 26.0 0
  balance_hub 26.0 0
  tree_keep
}

repair_timing -setup -setup_margin 20
pull_logic
global_connect
legalize_in_hub
check_placement
global_route -end_incremental -congestion_report_file $build/reports/groute_congestion.rpt
estimate_parasitics -global_routing
read_constraints

# Check antennas
# The ASAP7 technology LEF has no antenna rules and the kit no diode, so a
# count above zero stops the stage for a look.
set antennas [check_antennas -report_file $build/reports/groute_antenna.rpt]
puts "antenna: $antennas violations"
if {$antennas > 0} {
  error "groute: $antennas antenna violations"
}

report_stage groute
save_stage 5_groute
write_guides $build/5_groute.guide

# Count the layers on which row 2's nets cross row 1
# A guide box counts where it lies wholly over a row 1 partition.
set row1 {}
foreach index {3 4 5} {
  set box [[$block findInst u_warp$index] getBBox]
  lappend row1 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set crossing {}
foreach index {6 7} {
  foreach iterm [[$block findInst u_warp$index] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set crossing [$net getName] 1
    }
  }
}
set guides [open $build/5_groute.guide]
set net ""
set layers [dict create]
while {[gets $guides line] >= 0} {
  set fields [split [string trim $line]]
  if {[llength $fields] == 1 && $fields ni {( )}} {
    set net $fields
    continue
  }
  if {[llength $fields] != 5 || ![dict exists $crossing $net]} {
    continue
  }
  lassign $fields xl yl xh yh layer
  foreach box $row1 {
    lassign $box bxl byl bxh byh
    if {$xl >= $bxl && $xh <= $bxh && $yl >= $byl && $yh <= $byh} {
      dict incr layers $layer
      break
    }
  }
}
close $guides
puts "groute: [dict size $crossing] nets of row 2, guide boxes over row 1 by layer: $layers"

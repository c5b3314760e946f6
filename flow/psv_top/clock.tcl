# psv_top clock tree

source [file dirname [info script]]/corners.tcl
load_stage 3_place
set block [ord::get_db_block]
estimate_parasitics -placement
report_stage place

# Buffer the inputs that reach a partition pin or logic straight from their port
# Every switching port needs a cell of its own at the pin. Placement gave
# buffers to all but feat7's, whose wires run a few microns along the notch,
# and vox_ready, whose FIFO logic stands beside its pin. Clock ports get
# their tree, and scan_en is held in every mode.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" ||
      [$bterm getName] in {clk hclk scan_en}} {
    continue
  }
  set loads [$net getITerms]
  set buffered [lmap iterm $loads {expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}}]
  if {[llength $loads] == 0 || [llength $buffered] > 0} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] \
    -location [list [um $x] [um $y]] -buffer_name port_in -net_name port_in
  incr port_buffers
}
puts "psv_top: $port_buffers input ports buffered"

# Buffer the outputs that a logic cell drives straight to its port, where no
# buffer or inverter stands at the pin
# Placement's repair buffers most outputs for their long wires, but left
# vox_valid on the NOR2 of the FIFO beside its pin.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $drivers] != 1 || [regexp {^(BUF|INV|HB)} [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
    continue
  }
  if {[[[[lindex $drivers 0] getInst] getMaster] isBlock]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] \
    -location [list [um $x] [um $y]] -buffer_name port_out -net_name port_out
  incr port_buffers
}
puts "psv_top: $port_buffers output ports buffered"
global_connect
detailed_placement

if {$::env(CLOCK_PLAN) eq "1p0"} {
  # Build both trees from their ports
  # The partitions' clock pins are sinks whose models carry about 300 ps of
  # clock tree inside them at SS, so the builder clocks them that much ahead of
  # the hub's registers. The tree's cells can stand only in the hub strip and
  # the channels, so the trunk from the south-edge port runs up the channel
  # between columns 1 and 2 and along the hub strip.
  set max_skew 30
  clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf [lindex $::env(CLOCK_BUFFERS) end] \
    -max_skew $max_skew
  global_connect
  detailed_placement
} else {
  source [file join [file dirname [file normalize [info script]]] clock_tree.tcl]
}

# Time the ports from the tree's mean arrival
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# Order the top's own chains by clock arrival at the fast corner, where shift
# hold binds. Stitched by location alone, 1,302 hold buffers went on scan inputs.
source [file join [file dirname [file dirname [file normalize [info script]]]] common scan_stitch.tcl]
scan_order_by_clock 24 scan_in scan_out [clock_net_arrivals fast] 192 {*.u_sync.stage1*}
global_connect
estimate_parasitics -placement
read_constraints
report_stage tree
report_clock_latency > $build/reports/tree_latency.rpt

report_clock_arrivals

# Repair setup and hold at both corners, then legalize
repair_design -case_ports
set_opt_config -area_per_period 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5 -max_buffer_percent 30 {*}$::hold_repair_options
pull_logic
global_connect
legalize_in_hub
check_placement
estimate_parasitics -placement
read_constraints
report_stage cts

# Keep the lead of each partition's clock pin over the hub registers
# The builder set these leads from the partitions' inner trees. Global
# routing restores them where the routed tree has moved.
if {$::env(CLOCK_PLAN) eq "1p0"} {
  report_clock_arrivals
  set arrivals [clock_arrivals slow]
  set hub_mean [lindex [dict get $arrivals hub] 2]
  foreach index {0 1 2 3 4 5 6 7} {
    set lead [expr {$hub_mean - [lindex [dict get $arrivals u_warp$index] 1]}]
    odb::dbDoubleProperty_create $block clock_lead_u_warp$index $lead
    puts [format "partition clock u_warp%d leads the hub registers by %.1f ps" $index $lead]
  }
} else {
  report_clock_arrivals
}

save_stage 4_cts

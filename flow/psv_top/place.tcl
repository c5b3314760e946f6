# psv_top placement

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/hub.tcl
load_stage 2_pdn
read_constraints
set block [ord::get_db_block]

# Print the slow corner's worst slacks
proc print_slack {stage} {
  set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "timing %s slow: setup wns %.1f tns %.1f, hold wns %.1f ps" $stage $setup_wns $setup_tns $hold_wns]
}

# Keep output ports to the cells' slew limit, so that repair buffers the long
# wires to the south and west edges up to the pin
set_max_transition 320 [all_outputs]

# Route the nets that cross row 1 or come from the notch on M4 to M7
# Estimates then take those layers' resistance. Row 2's pins and the feature
# ports are the only ones whose wires span a partition, where only M6 and M7
# are free. The nets behind their repeaters keep the range, so held to M6
# and M7 they ran along the hub strip on M6 alone and overfilled it.
set crossing [get_nets -of_objects [concat [get_pins {u_warp6/* u_warp7/*}] [get_ports {feat* scan_in* scan_out*}]]]
set crossing [lmap net $crossing {expr {[get_full_name $net] in {clk hclk scan_en} ? [continue] : $net}}]
net_layer_range M4-M7 $crossing
set routed [lmap net $crossing {get_full_name $net}]
puts "psv_top: [llength $crossing] nets routed on M4 to M7"

# Spread the hub logic over the hub strip and its guides
set density 0.5
global_placement -skip_io -timing_driven -density $density

# Add spare groups along the hub strip and in its register blocks
# The AHB block and the bridge's fabric half run on hclk, so their groups'
# flops do too.
if {$::env(BASE_PLAN) eq "1p2"} {
  source [file join [file dirname [file normalize [info script]]] .. common spares.tcl]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set strip [lindex [[$block findRegion hub_strip] getBoundaries] 0]
  set strip_box [list [expr {[$strip xMin] / $dbu}] [expr {[$strip yMin] / $dbu}] [expr {[$strip xMax] / $dbu}] [expr {[$strip yMax] / $dbu}]]
  set register_blocks {
    {{u_ahb.* u_bridge_fabric.*} 2 hclk}
    {{u_registers.* u_sequencer.* u_bridge_core.*} 2 clk}
  }
  spare_place spare [list [list $strip_box 21 2 clk]] $register_blocks scan_en
}

# Stitch the top's chains by location
scan_stitch_top 192 23 clk hclk 300 {*.u_sync.stage1*}

# Give every constant input its own tie cell
# Registers that hold a constant bit, such as bit 1 of each square, are kept
# by synthesis, and one tie cell drove 32 of them over 424 um of the hub
# strip, whose D pins reached 433 ps of slew against 320 on the routed wires.
repair_tie_fanout -separation 0.5

# Lift the other long nets of the hub strip to M4 to M7
# The column sums, the totals and the hold tree span up to 700 um, and the
# estimate on the lower layers' resistance buffers them every 100 um.
set long_length 100.0
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getName] in {clk hclk scan_en} || [$net getName] in $routed} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    continue
  }
  set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {$span > $long_length} {
    lappend long_nets [$net getName]
  }
}
net_layer_range M4-M7 [get_nets $long_nets]
puts "psv_top: [llength $long_nets] nets over $long_length um routed on M4 to M7"

# Open the hub fence and the guides once global placement has used them
# The legalizer keeps every cell outside a fence out of it, and repair
# buffers join no region, so with the fence kept they were pushed into the
# channels, up to 300 um from their nets (2,230 could not be placed at all
# in an earlier run). Global placement has put the logic in the strip, and
# legalizing moves cells by a few microns, so only buffers reach the channels.
set hub_box [lindex [[$block findRegion hub_strip] getBoundaries] 0]
set hub_low [$hub_box yMin]
set hub_high [$hub_box yMax]
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
}
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Put the feature-ready gates at the hub strip's edge below the notch
# Each feat<n>_ready is a partition's ready ANDed with the core reset's
# synchronized level, which changes only at reset, and every feature port
# lies on the notch's edges. Placed freely in the hub strip, row 2's ready ran
# from its pin along the channel between rows 1 and 2, 150 um down the channel
# between columns 1 and 2 to a gate far along the strip and back up again
# (feat6_ready missed setup by 58 ps on the fourth pass's routed wires, after
# 8 repeaters). Put at the channel's notch end, the gates met setup with
# 163 ps to spare at SS, but the plan keeps every plain channel to repeaters.
# So each gate stands at the hub strip's north edge, at the mouth of the
# channel between columns 1 and 2, which leads straight up to the notch: on
# the way to the port for the ready pins on the hub strip, and the shortest
# detour for row 2's. The gates are marked, so that no later step moves them.
proc port_gate {block port} {
  set net [[$block findBTerm $port] getNet]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}
set channel_end [[[$block findInst u_warp7] getBBox] xMax]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
foreach index {0 1 2 3 4 5 6 7} {
  set gate [port_gate $block feat${index}_ready]
  if {$gate eq "" || [[$gate getMaster] isSequential]} {
    error "psv_top: no gate found for feat${index}_ready"
  }
  set dbu [$block getDbUnitsPerMicron]
  $gate setLocation [expr {$channel_end - [[$gate getMaster] getWidth] - 2 * $dbu}] [expr {$hub_high - 2 * $row_height}]
  odb::dbIntProperty_create $gate port_gate 1
  puts "psv_top: [$gate getName] of feat${index}_ready put at the hub strip's edge below the notch"
}

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
print_slack design

# Repair setup at the slow corner, then legalize again
# Pin swaps and rebuilt cones are allowed, because the column sums, totals and
# numerator are ripple adders 26 to 38 cells deep that sizing alone left 145 ps
# short. The placed netlist then needs its own equivalence proof. The hub
# strip is about a third full, so area is priced low against period: the
# default price left four ends up to 6 ps short, this one none, for 0.5% more
# cell area.
set_opt_config -area_per_period 10
repair_timing -setup

# Pull logic that setup repair left in a channel back into the hub strip
# Repair places the cells of rebuilt cones itself, and a few land in a
# channel mouth. Between the rounds, slew and load are repaired again, since
# setup repair left the long net of one partition scan output over the limit.
# The second round of setup repair makes up for the moves, and goes on past
# the worst end to close the others.
proc pull_logic {block low high} {
  set pulled 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(BUF|INV|HB)} [$master getName]]
        || [odb::dbIntProperty_find $inst port_gate] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$y >= $low && $y + [$master getHeight] <= $high} {
      continue
    }
    $inst setLocation $x [expr {$y < $low ? $low : $high - [$master getHeight]}]
    incr pulled
  }
  puts "repair: $pulled logic cells pulled back into the hub strip"
}
foreach round {1 2} {
  pull_logic $block $hub_low $hub_high
  legalize_in_hub
  estimate_parasitics -placement
  if {$round == 1} {
    repair_design -case_ports
    set_opt_config -close_reachable 1
    repair_timing -setup
  }
}
check_placement -verbose

# Stop on an unconstrained endpoint, an unclocked register or a loop
estimate_parasitics -placement
set setup_report $build/reports/place_check_setup.txt
check_setup -verbose -no_clock -multiple_clock -unconstrained_endpoints -loops -generated_clocks -no_output_delay > $setup_report
if {[file size $setup_report] > 0} {
  error "psv_top: the constraints leave paths unchecked, see $setup_report"
}
# Stop on an input without a delay
# The raw resets carry a set_max_delay and no input delay, so they alone may
# show here.
set input_report $build/reports/place_check_inputs.txt
check_setup -verbose -no_input_delay > $input_report
set handle [open $input_report]
set undelayed [lrange [split [string trim [read $handle]] \n] 1 end]
close $handle
foreach port $undelayed {
  if {[string trim $port] ni {rst_n hresetn}} {
    error "psv_top: input [string trim $port] has no input delay"
  }
}

# Report placed timing at the slow corner
set report $build/reports/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -format end -group_path_count 200 > $build/reports/place_endpoints.rpt
print_slack place
report_design_area

save_stage 3_place

# Write the placed netlist for its equivalence proof
write_verilog $build/3_place.v

# psv_warp placement

set stage_db floorplan.odb
source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir .. common scan_stitch.tcl]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# Place globally once to learn where the flops lie
global_placement -timing_driven -density $place_density

# Add spare groups over the logic band, the pin channels and the config block
if {$::env(BASE_PLAN) eq "1p2"} {
  source [file join $flow_dir .. common spares.tcl]
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set macros [lsort -real -index 0 [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [list [expr {[[$inst getBBox] xMin] / $dbu}] [expr {[[$inst getBBox] xMax] / $dbu}] [expr {[[$inst getBBox] yMax] / $dbu}]] : [continue]}
  }]]
  set band_y [expr {[tcl::mathfunc::max {*}[lmap macro $macros {lindex $macro 2}]] + $macro_halo}]
  set grids [list [list [list [expr {[$core xMin] / $dbu}] $band_y [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]] \
    $spare_band_columns $spare_band_rows clk]]
  foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
    if {[lindex $right 0] - [lindex $left 1] > 2 * $macro_halo + 1.0} {
      lappend grids [list [list [expr {[lindex $left 1] + $macro_halo}] [expr {[$core yMin] / $dbu}] \
        [expr {[lindex $right 0] - $macro_halo}] [expr {$band_y - $macro_halo}]] 1 $spare_channel_rows clk]
    }
  }
  spare_place spare $grids [list [list u_config.* $spare_config_groups clk]] $scan_enable
}

# Stitch the chains by location
scan_stitch_chains $scan_chains $scan_in_port $scan_out_port $scan_chain_limit

# Drop the pin channel blockages, which only steer global placement. OpenROAD's
# legalizer fails on cells left under a partial blockage.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Repair slew and load, then legalize
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
optimize_mirroring
check_placement

# Stop on an unconstrained endpoint, an unclocked register or a loop
file mkdir [file join $build_dir reports]
set setup_report [file join $build_dir reports place_check_setup.txt]
check_setup -verbose > $setup_report
if {[file size $setup_report] > 0} {
  error "place: the constraints leave paths unchecked, see $setup_report"
}

# Report placed timing at the slow corner
set report [file join $build_dir reports place_timing.rpt]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns

# Save the stage
write_db [file join $build_dir place.odb]
write_def [file join $build_dir place.def]
write_verilog [file join $build_dir place.v]

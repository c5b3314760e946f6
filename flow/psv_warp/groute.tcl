# psv_warp global route

set ::clock_tree_built 1
set stage_db cts.odb
source [file join [file dirname [file normalize [info script]]] corners.tcl]

# Route globally. Overflow that the rounds leave stops the stage here, ahead
# of any repair, because the detailed router would not close on it.
global_route -verbose -congestion_report_file [file join $build_dir reports groute_congestion.rpt]
estimate_parasitics -global_routing
read_constraints
report_stage groute_first

# Repair on the global routes, with the same margins as after the tree
global_route -start_incremental
set ram_clocks [get_pins -hierarchical *u_sram.u_ram/clk]
set_clock_uncertainty -hold 28 $ram_clocks
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin 5 -max_buffer_percent 30 {*}$::hold_repair_options
unset_clock_uncertainty -hold $ram_clocks
global_connect
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file [file join $build_dir reports groute_congestion.rpt]
estimate_parasitics -global_routing
read_constraints

# Check antennas. The ASAP7 technology LEF gives no antenna rules and the kit
# has no diode cell, so any count here stops the stage for a look.
set antennas [check_antennas -report_file [file join $build_dir reports groute_antenna.rpt]]
puts "antenna: $antennas violations"
if {$antennas > 0} {
  error "groute: $antennas antenna violations"
}

report_stage groute

# Save the stage
write_db [file join $build_dir groute.odb]
write_def [file join $build_dir groute.def]
write_guides [file join $build_dir groute.guide]

# psv_top routed repair and final database

set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl
load_stage 6_route
set block [ord::get_db_block]

# Time the routed layout
annotate_extracted 6_route
report_stage eco_first

# Repair on the extracted wires
# Only new and resized cells may move, so the fill goes first and the other
# cells are locked.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
global_route -start_incremental

# Repair slew on the extracted wires first
# The partitions' result outputs drive 150 to 300 um of M6 and M7 to the
# reduction's registers, which reached 0.51 ns of slew against 0.32 at SS
# once routed, since slew is repaired on the placement only.
repair_design -case_ports
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
global_connect
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
global_route -end_incremental

# Fill again and route the changed nets
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
set drc_report $build/reports/eco_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 \
  -droute_time_limit 3000 -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [llength [regexp -all -inline -line {^\s*violation type} [read $file]]]
  close $file
}
puts "drc: $violations router violations after repair"
route_shorts $drc_report

# Check the routed layout once more
check_placement
drt::check_drc -output_file $build/reports/final_drc.rpt
puts "drc: final check done"

# Write the sign-off database and netlists before extraction
set physical [concat $::env(FILL_CELLS) $::env(TAP_CELL)]
write_def $build/final.def
write_db $build/final.odb
write_verilog -remove_cells $physical $build/final.v
write_verilog -include_pwr_gnd -remove_cells $physical $build/final_pg.v

# Report final timing at both corners on extracted wires
annotate_extracted final
report_stage final
report_power -corner slow > $build/reports/final_power.rpt

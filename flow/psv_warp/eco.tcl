# psv_warp routed timing repair

set ::clock_tree_built 1
set stage_db route.odb
source [file join [file dirname [file normalize [info script]]] corners.tcl]
source [file join $flow_dir .. common slew_sizing.tcl]

# Time the routed layout
annotate_extracted [file join $build_dir route.spef]
report_stage eco_first

# Repair on the extracted wires. Only new and resized cells may move, so the
# fill goes first and the other cells are locked.
remove_fillers
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
global_route -start_incremental
set ram_clocks [get_pins -hierarchical *u_sram.u_ram/clk]
set_clock_uncertainty -hold 28 $ram_clocks

# Repair slew on the extracted wires first under the 1p1 plan. Its hold
# buffers on the write-data nets that reach three macros left six pins up to
# 150 ps over the slew limit in the first trial. The layout tool reads slew
# low on long, heavily loaded nets, so the open timer lists the drivers of
# nets that come within a tenth of the limit on these wires, and each takes
# a larger size first (scripts/slew_drivers.tcl).
if {$::env(CLOCK_PLAN) eq "1p1"} {
  set slew_netlist [file join $build_dir eco_slew.v]
  set slew_list [file join $build_dir reports eco_slew_drivers.txt]
  write_verilog $slew_netlist
  exec env SLEW_LIBS=$::env(LIB_FILES) SLEW_NETLIST=$slew_netlist SLEW_TOP=psv_warp \
    SLEW_SPEF=[file join $build_dir route.spef] SLEW_SDC=$::env(SDC) SLEW_LIMIT=$slew_limit SLEW_SHARE=0.9 \
    SLEW_OUT=$slew_list $::env(OPEN_STA) -no_init -exit [file join $flow_dir .. .. scripts slew_drivers.tcl] >@ stdout
  size_slew_drivers $slew_list
  repair_design
}
repair_timing -setup -setup_margin $route_setup_margin
# Under 1p1 the last hold repair adds to the 5 ps margin the 2.9 ps by which
# the two-corner session's fast port reference read hold above the fast-only
# session's (make hold-sessions, release 1.0's top). The first full 1p1 build
# padded to 5 ps here and sign-off then read +3.6 ps at FF on the input port
# iss_prep_index[2] into issue_index[2], where this timing read +5.1 ps.
set hold_margin 5
if {$::env(CLOCK_PLAN) eq "1p1"} {
  set hold_margin 7.9
}

# Under 1p2 pad to 8.5 ps. With the SRAM gates on the quarters, sign-off read
# +6.87 ps at FF from u_loader.beat_data[23] to fifo_data[407], below release
# 1.1's +6.90 ps, where this timing read +7.3 ps after the route.
if {$::env(BASE_PLAN) eq "1p2"} {
  set hold_margin 8.5
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 {*}$::hold_repair_options
unset_clock_uncertainty -hold $ram_clocks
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
set drc_report [file join $build_dir reports eco_drc.rpt]
detailed_route -output_drc $drc_report -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_time_limit 2400 -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [llength [regexp -all -inline -line {^\s*violation type} [read $file]]]
  close $file
}
puts "drc: $violations router violations"

# Save the stage before extraction
write_db [file join $build_dir eco.odb]
write_def [file join $build_dir eco.def]

annotate_extracted [file join $build_dir eco.spef]
report_stage eco

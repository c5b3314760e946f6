# psv_warp clock tree

set stage_db place.odb
source [file join [file dirname [file normalize [info script]]] corners.tcl]
source [file join $flow_dir .. common scan_stitch.tcl]
estimate_parasitics -placement
report_stage place

# Buffer the signal ports, so that every switching port has a buffer at its pin
buffer_ports -inputs -outputs
global_connect
detailed_placement

if {$::env(CLOCK_PLAN) eq "1p0"} {
  # Build the tree with the LVT clock buffers. Each SRAM clock pin stays on its
  # ICG in sram_256x128, where the builder balances it with the registers. A pin
  # detached during the build and joined again after it was clocked 65 ps after
  # them, and hold TNS before repair rose from 12 to 42 ns.
  set max_skew 30
  clock_tree_synthesis -buf_list $::env(CLOCK_BUFFERS) -root_buf [lindex $::env(CLOCK_BUFFERS) end] \
    -max_skew $max_skew
  global_connect
  detailed_placement
} else {
  source [file join $flow_dir clock_tree.tcl]
}

# Time the ports from the tree's mean arrival
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# Order the scan chains by clock arrival at the fast corner, where shift hold
# binds. Stitched by location alone, 3,259 hold buffers went on scan inputs.
set arrivals [clock_net_arrivals fast]
scan_order_by_clock $scan_chains $scan_in_port $scan_out_port $arrivals
global_connect
estimate_parasitics -placement
read_constraints
report_stage tree

# Show each SRAM's clock arrival beside the registers' spread
foreach ram [lsort [lmap cell [get_cells -hierarchical *u_sram.u_ram] {get_full_name $cell}]] {
  foreach corner {slow fast} {
    with_output_to_variable text {report_arrival -scene $corner -digits 1 [get_pins $ram/clk]}
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      puts [format "sram clock %s %s: %.1f to %.1f ps" $ram $corner $early $late]
    }
  }
}
report_clock_latency

# Repair setup, then hold with a margin. The SRAM pins get 20 ps more, because
# their 50 ps hold time is met by delay cells whose spread the top does not see.
set ram_clocks [get_pins -hierarchical *u_sram.u_ram/clk]
set_clock_uncertainty -hold 28 $ram_clocks

# Under 1p2 repair setup further while cells can still move. With the SRAM
# gates on the quarters, the repairs at 5 ps took other turns and left lane
# sums and the reciprocal's quotient at +41 ps after routing, against +49 ps
# in release 1.1.
set setup_margin 5
if {$::env(BASE_PLAN) eq "1p2"} {
  set setup_margin 50
}
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 5 -max_buffer_percent 30 {*}$::hold_repair_options
unset_clock_uncertainty -hold $ram_clocks
global_connect
detailed_placement
check_placement
estimate_parasitics -placement
read_constraints
report_stage cts

# Save the stage
write_db [file join $build_dir cts.odb]
write_def [file join $build_dir cts.def]
write_sdc [file join $build_dir cts.sdc]

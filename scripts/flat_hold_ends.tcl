# Hold ends of the top below a margin in flat timing at one corner
#
# Reads one corner's Liberty, the top's and the partition's netlists and
# wires (the partition's SPEF once for each instance), the constraints and
# the wires again, as scripts/flat_timing.tcl does, and prints one line for
# each end outside the partitions whose hold slack is below FLAT_MARGIN:
#   flat_hold_end END SLACK PIN PIN ...
# with the pins of its shortest path from the start. The last line is
# 'flat_hold_ends: done'; a session that stops before it has failed.

foreach name {FLAT_LIBS FLAT_SDC FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PART_NETLIST FLAT_PART_SPEF FLAT_INSTANCES FLAT_MARGIN FLAT_THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_hold_ends: FAIL $name is not set"
    exit 1
  }
}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_SDC) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
  $::env(FLAT_PART_NETLIST) $::env(FLAT_PART_SPEF)] {
  if {![file readable $file]} {
    puts "flat_hold_ends: FAIL cannot read $file"
    exit 1
  }
}
if {[info commands set_thread_count] ne ""} {
  set_thread_count $::env(FLAT_THREADS)
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PART_NETLIST)
link_design psv_top
proc read_wires {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $::env(FLAT_INSTANCES) {
    read_spef -path $instance $::env(FLAT_PART_SPEF)
  }
}
read_wires
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_wires

set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $::env(FLAT_MARGIN)] {
  set endpoint [get_full_name [get_property $path endpoint]]
  if {[lsearch -exact $::env(FLAT_INSTANCES) [lindex [split $endpoint /] 0]] >= 0} {
    continue
  }
  set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
  if {$cell eq ""} {
    continue
  }
  set pins {}
  foreach point [get_property $path points] {
    lappend pins [get_full_name [get_property $point pin]]
  }
  puts [format "flat_hold_end %s %.2f %s" $endpoint [get_property $path slack] [join $pins " "]]
  incr count
}
puts "flat_hold_ends: $count ends of the top below $::env(FLAT_MARGIN) ps of hold"
puts "flat_hold_ends: done"

# psv_warp slow and fast corners

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Options of the layout tool, from its hook where the tool has one
set ::hold_repair_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
file mkdir [file join $build_dir reports]

# Read both corners, then the stage
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db [file join $build_dir $stage_db]

# Read constraints and wire values
# Clock wires are estimated on M5, where the tree is routed, because the
# platform's clock value is close to M2's resistance and overstates insertion.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
read_sdc $::env(SDC)
source [file join $platform_dir setRC.tcl]
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells -quiet $::env(DONT_USE)]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Read the constraints again once wires are estimated or extracted, so that
# the port delays count from the mean clock arrival that those wires give
proc read_constraints {} {
  read_sdc $::env(SDC)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Extract the routed wires and time them through a SPEF file. Timed straight
# from the extraction, the clock buffers came out up to half faster than the
# same wires read back from SPEF or extracted by a fresh session, and hold
# read 40 ps worse. The SPEF is read again after the constraints, because a
# load set after the parasitics is timed wrongly until they are read anew.
proc annotate_extracted {spef} {
  extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
  write_spef $spef
  read_spef $spef
  read_constraints
  read_spef $spef
}

# Report setup and hold at both corners
proc report_stage {stage} {
  set report [file join $::build_dir reports ${stage}_timing.rpt]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner slow > $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner fast >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  if {$::clock_tree_built} {
    report_clock_skew >> $report
  }
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach {kind side} {wns max tns max wns min tns min} {
      if {$kind eq "wns"} {
        set value [sta::worst_slack_scene $scene $side]
      } else {
        set value [sta::total_negative_slack_scene_cmd $scene $side]
      }
      lappend figures [sta::time_sta_ui $value]
    }
    lassign $figures setup_wns setup_tns hold_wns hold_tns
    puts [format "timing %s %s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f ps" \
      $stage $corner $setup_wns $setup_tns $hold_wns $hold_tns]
  }
  report_design_area
}

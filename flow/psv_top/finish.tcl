# psv_top routed repair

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

# Balance the 1p1 tree again on the extracted wires
# The strip's long runs came out up to 155 ps faster than their global routes
# had them: in the first full 1p1 build one hub quarter then clocked its
# registers 50 to 70 ps before the other three, and the total sums it holds
# missed setup by up to 60 ps from the column sums of another quarter. Delay
# stages go in front of whatever leads; the quarters may also lose stages
# that the tree's stage gave them. The new nets are short and routed with the
# repairs' below.
if {$::env(CLOCK_PLAN) ne "1p0"} {
  source [file join [file dirname [file dirname [file normalize [info script]]]] common clock_tree.tcl]
  source [file join [file dirname [file normalize [info script]]] clock_balance.tcl]
  set ::tree_cells {}
  set ::tree_nets {}
  set ::tree_delay_master BUFx4_ASAP7_75t_L
  proc estimate_clock_wires {} {
  }
  report_clock_arrivals
  balance_partition_pins 26.0 0
  balance_quarters 26.0 0 1
  balance_hub 26.0 0
  tree_keep
}

# Take out the hold buffers that the extracted wires no longer need
# Hold repair after the tree padded the result buses for clock arrivals that
# global routing then moved by 70 to 110 ps. On the extracted wires up to ten
# such buffers stand on column-sum paths that miss setup by up to 146 ps,
# whose endpoints keep 100 to 170 ps of hold slack at FF. Walking back from
# each such endpoint along its hold path, while every net on the way has one
# load, each hold buffer goes whose delay at FF still leaves the hold margin.
proc spare_hold_buffers {keep} {
  set names {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set hold_path [lindex [find_timing_paths -path_delay min -corner fast -to [get_property $path endpoint]] 0]
    if {$hold_path eq ""} {
      continue
    }
    set spare [expr {[get_property $hold_path slack] - $keep}]
    set points [get_property $hold_path points]
    set outputs {}
    foreach point $points {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend outputs [list $pin [get_property $point arrival]]
      }
    }
    for {set index [expr {[llength $outputs] - 1}]} {$index > 0} {incr index -1} {
      lassign [lindex $outputs $index] pin arrival
      set net [get_nets -of_objects $pin]
      if {[llength [get_pins -of_objects $net -filter "direction == input"]] != 1} {
        break
      }
      set cell [get_cells -of_objects $pin]
      set delay [expr {$arrival - [lindex $outputs [expr {$index - 1}] 1]}]
      if {[string match hold* [get_full_name $cell]] && $delay <= $spare} {
        set spare [expr {$spare - $delay}]
        dict set names [get_full_name $cell] 1
      }
    }
  }
  return [dict keys $names]
}
set spare_buffers [spare_hold_buffers 20.0]
puts "repair: [llength $spare_buffers] hold buffers taken out of paths that miss setup"
if {[llength $spare_buffers]} {
  remove_buffers [get_cells $spare_buffers]
}

# Take out the repeater chains of the paths that still miss setup
# Setup repair strung up to nine buffers of 40 to 85 ps along the nets from
# the partitions to the column sums and to the notch, where only the hub
# strip and the channels have rows. The chains go, and slew and setup repair
# buffer those nets afresh: that took setup on the extracted wires from -126.5
# to -57.2 ps.
# In the 1p1 plan the paths that end at an output port keep their chains:
# in top trial 6, feat6_ready's 650 um from u_warp6 through the hub strip to
# the notch missed by 0.8 ps on the extracted wires, by 512 ps with its chain
# taken out, and by 266 ps after it was buffered afresh.
proc missed_chains {} {
  set names {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    if {$::env(CLOCK_PLAN) ne "1p0" && [string first / [get_full_name [get_property $path endpoint]]] < 0} {
      continue
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name $cell]
      if {[regexp {^(load_slew|rebuffer|max_length|split)} $name] && [string match BUF* [get_property $cell ref_name]]} {
        dict set names $name 1
      }
    }
  }
  return [dict keys $names]
}
# Under 1p1 no chain is taken out: on the extracted wires of a full 1p1 build
# the 36 chains taken out and buffered afresh took setup from -34.6 to
# -55.9 ps, where sizing in place kept the chains' gain.
set chain_buffers [expr {$::env(CLOCK_PLAN) eq "1p0" ? [missed_chains] : {}}]
puts "repair: [llength $chain_buffers] repeaters taken out of paths that miss setup"
if {[llength $chain_buffers]} {
  remove_buffers [get_cells $chain_buffers]
}

# Size up the weak leaves of the scan enable under 1p2
# The layout tool reads these nets' slew well below sign-off. With the spare
# flops and the split clock gates, a BUFx3 leaf that drove 54 scan enable
# pins read 380 ps at SS in sign-off (limit 320), where the flow saw no miss.
# A leaf that drives 24 scan enable pins or more takes at least BUFx6f.
set block [ord::get_db_block]
if {$::env(BASE_PLAN) eq "1p2"} {
  set strengthened 0
  foreach net [$block getNets] {
    set enables 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        incr enables
      }
    }
    if {$enables >= 24 && $driver ne ""
        && [regexp {^BUFx([0-9]+)f?_ASAP7_75t_([LR])$} [[$driver getMaster] getName] -> drive vt] && $drive < 6} {
      replace_cell [get_cells [$driver getName]] BUFx6f_ASAP7_75t_$vt
      $driver setPlacementStatus PLACED
      incr strengthened
    }
  }
  puts "repair: $strengthened scan enable leaves of 24 pins or more now BUFx6f"
}

# Size up the drivers of the few nets over the slew limit
# repair_design on the extracted wires also buffered some 1,800 nets that
# no limit named, and setup fell from -36 to -90 ps. Each net over the limit
# instead gets its driver one size larger, up to three times.
for {set round 1} {$round <= 3} {incr round} {
  set resized 0
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_cells -quiet -of_objects $driver]
    if {$cell eq "" || [get_property $cell is_macro]} {
      continue
    }
    set larger [larger_cell [get_property $cell ref_name]]
    if {$larger eq ""} {
      continue
    }
    replace_cell $cell $larger
    [$block findInst [get_full_name $cell]] setPlacementStatus PLACED
    incr resized
  }
  puts "repair: slew round $round, $resized drivers one size larger"
  if {$resized == 0} {
    break
  }
}
repair_timing -setup -setup_margin 5
# Pad only the ends that miss the hold margin
# Asked for 5 ps everywhere, hold repair took the worst end from +4.0 to +9.4
# ps at FF with 2,266 buffers, which cost setup. Sign-off read the worst FF
# hold ends of the layout built at acb0431 0.8 to 1.5 ps below this timing
# (u_reduce square_sum[239] +4.27 against +5.10, u_warp7/feat_data[6] +4.27
# against +5.74), and with the feature-ready gates in the hub strip up to
# 3.8 ps below (u_warp7/feat_data[15] +4.0 against +7.8), so the margin here
# is 8.5 ps.
set final_hold_margin 8.5
repair_timing -hold -hold_margin $final_hold_margin -max_buffer_percent 30 {*}$::hold_repair_options

global_connect
legalize_in_hub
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

# Save the repaired layout before extraction
save_stage 7_repair

# Report timing at both corners on extracted wires
annotate_extracted 7_repair
report_stage repair

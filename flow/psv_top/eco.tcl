# psv_top ECO on the routed database

set ::clock_tree_built 1
source [file dirname [info script]]/corners.tcl
load_stage 7_repair
set block [ord::get_db_block]

# Time the repaired layout on its extracted wires
foreach pass {1 2} {
  foreach corner {slow fast} {
    read_spef -corner $corner $build/7_repair_$corner.spef
  }
  if {$pass == 1} {
    read_constraints
  }
}
report_stage eco_start

# Lock every placed cell, so that only the new ones move
proc eco_begin {} {
  remove_fillers
  set ::locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::locked [$inst getName]
    }
  }
  global_route -start_incremental
}

# Place the new cells, route the changed nets and write the sign-off database
# and netlists, before extraction
proc eco_route_and_write {} {
  set block [ord::get_db_block]
  global_connect
  legalize_in_hub
  foreach name $::locked {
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
  set drc_report $::build/reports/eco_route_drc.rpt
  detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_time_limit 3000 -verbose 1
  set violations 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set violations [llength [regexp -all -inline -line {^\s*violation type} [read $file]]]
    close $file
  }
  puts "drc: $violations router violations after the ECO"
  route_shorts $drc_report
  check_placement
  drt::check_drc -output_file $::build/reports/final_drc.rpt
  puts "drc: final check done"

  set physical [concat $::env(FILL_CELLS) $::env(TAP_CELL)]
  write_def $::build/final.def
  write_db $::build/final.odb
  write_verilog -remove_cells $physical $::build/final.v
  write_verilog -include_pwr_gnd -remove_cells $physical $::build/final_pg.v
}

# Hold ends of the top below a margin at FF in flat timing, each a list of
# the end, its slack and the pins of its short path, from a session of the
# layout tool on the final netlists and wires of both levels
proc flat_hold_ends {margin} {
  set output [exec env FLAT_LIBS=$::env(FAST_LIB_FILES) FLAT_SDC=$::env(PSV_TOP_SDC) \
    FLAT_TOP_NETLIST=$::build/final.v FLAT_TOP_SPEF=$::build/final_fast.spef \
    FLAT_PART_NETLIST=$::env(PSV_WARP_NETLIST) FLAT_PART_SPEF=$::env(PSV_WARP_SPEF) \
    FLAT_INSTANCES=$::env(PSV_WARP_INSTANCES) FLAT_MARGIN=$margin FLAT_THREADS=$::env(PSV_TOP_THREADS) \
    {*}$::env(FLAT_RUN) [file join $::project_dir scripts flat_hold_ends.tcl]]
  set ends {}
  foreach line [split $output \n] {
    if {[string match "flat_hold_end *" $line]} {
      lappend ends [lrange $line 1 end]
    } elseif {[string match "flat_hold_ends:*" $line]} {
      puts $line
    }
  }
  if {![string match "*flat_hold_ends: done*" $output]} {
    error "flat hold ends: the session ended without its last line"
  }
  return $ends
}

# Buffers on the first top-level pin of a flat short path whose setup slack
# on the views takes their slow delay and 10 ps more
proc pad_flat_end {line margin} {
  set pad_fast 12.0
  set pad_slow 36.0
  lassign $line endpoint slack
  set count [expr {max(1, min(3, int(ceil(($margin - $slack) / $pad_fast))))}]
  foreach name [lrange $line 2 end] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq "" || [get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $pin slack_max] < $count * $pad_slow + 10.0} {
      continue
    }
    # One round pads a pin once: ends that share it wait for the next round
    if {[lsearch -exact $::flat_pins $name] >= 0} {
      puts [format "pad: %s flat hold %.1f ps, %s padded in this round" $endpoint $slack $name]
      return 0
    }
    lappend ::flat_pins $name
    lassign [[[ord::get_db_block] findInst [get_full_name $cell]] getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location [list [um $x] [um $y]] \
        -buffer_name hold_flat -net_name hold_flat
    }
    puts [format "pad: %s flat hold %.1f ps, %d buffers at %s" $endpoint $slack $count $name]
    return $count
  }
  puts [format "repair: %s flat hold %.1f ps, no pin with setup to give" $endpoint $slack]
  return 0
}

eco_begin

# Buffer the nets that stay over the slew limit behind a full adder
# FAx1 is the only full adder, and two of them drive 35 to 40 um into
# inverters, at up to 357 ps against 320.
foreach name [slew_violators] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set cell [get_cells -quiet -of_objects $driver]
  if {$cell eq "" || [get_property $cell is_macro] || [larger_cell [get_property $cell ref_name]] ne ""} {
    continue
  }
  lassign [[$block findInst [get_full_name $cell]] getLocation] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects $pin] \
    -location [list [um $x] [um $y]] -buffer_name slew_buffer -net_name slew_net
  puts "repair: [get_full_name [get_nets -of_objects $pin]] buffered behind [get_property $cell ref_name]"
}

# Clock the registers that still miss setup a little later
# A register that misses setup by a few picoseconds, with hundreds to spare
# on the paths that it starts and enough hold slack at FF, gets clock
# buffers before its clock pin: about 28 ps at SS and 18 at FF each.
# Under 1p1 the registers are clocked later up to a setup slack of 15 ps,
# so that sign-off keeps release 1.0's +8.6 ps at the top, and a stage is
# counted as 25 ps: two stages gave 49.9 ps on the extracted wires of the
# first trial.
set skew_stage 28.0
set skew_stage_fast 18.0
set skew_hold_keep 15.0
set skew_target 0.0
if {$::env(CLOCK_PLAN) ne "1p0"} {
  set skew_stage 25.0
  set skew_target 15.0
}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -slack_max $skew_target] {
  set endpoint [get_property $path endpoint]
  set register [get_cells -quiet -of_objects $endpoint]
  if {$register eq "" || ![get_property $register is_sequential] || [get_property $register is_macro]} {
    continue
  }
  set clock_pin [get_pins -quiet -of_objects $register -filter "is_clock == 1"]
  set stages [expr {int(ceil(($skew_target - [get_property $path slack]) / $skew_stage))}]
  set later [lindex [find_timing_paths -path_delay max -corner slow -from $clock_pin] 0]
  set hold [lindex [find_timing_paths -path_delay min -corner fast -to $endpoint] 0]
  # Under 1p1 the column sums that miss setup on the latest partition pin
  # take the same bits from the nearer partitions through two or three
  # gates, with -2 to 20 ps of hold at FF: the hold repair and the branch
  # padding below take those short paths, so hold bars no register.
  set hold_need [expr {$::env(CLOCK_PLAN) eq "1p0" ? $stages * $skew_stage_fast + $skew_hold_keep : -1e9}]
  if {$clock_pin eq "" || $later eq "" || $hold eq "" ||
      [get_property $later slack] < 3 * $stages * $skew_stage ||
      [get_property $hold slack] < $hold_need} {
    continue
  }
  lassign [[$block findInst [get_full_name $register]] getLocation] x y
  # The 1p1 tree's nets are kept from repair: free the register's own for
  # the buffers, and keep it again after.
  set clock_net [get_nets -of_objects $clock_pin]
  if {$::env(CLOCK_PLAN) ne "1p0"} {
    unset_dont_touch $clock_net
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    insert_buffer -buffer_cell [lindex $::env(CLOCK_BUFFERS) 0] -load_pins $clock_pin \
      -location [list [um $x] [um $y]] -buffer_name clock_skew -net_name clock_skew
  }
  if {$::env(CLOCK_PLAN) ne "1p0"} {
    set_dont_touch $clock_net
  }
  puts [format "repair: %s clocked %d stages later, setup %.1f ps" [get_full_name $register] $stages [get_property $path slack]]
}

# Pad the hold ends that the later clocks left short
# The scan input of a register clocked later loses hold to the register
# before it in the chain. Under 1p1 the margin is 9 ps, for release 1.0's
# +8.0 ps at sign-off.
set eco_hold_margin [expr {$::env(CLOCK_PLAN) eq "1p0" ? 5 : 9}]
# Under 1p1 the repair may not take a path's setup below the 15 ps that the
# later clocks gave it.
set eco_hold_setup [expr {$::env(CLOCK_PLAN) eq "1p0" ? {} : [list -setup_margin $skew_target]}]
repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_hold_setup -max_buffer_percent 30 {*}$::hold_repair_options

# Pad the short branches that the hold repair could not reach
# The repair buffers a hold end at its own pin. A column sum's bit takes a
# nearer partition's result through two full adders and the latest
# partition's through the carry chain, which meet in the last adder, so
# the end's own pin has no setup to give. A buffer goes instead on the
# first pin of the short path whose setup slack, over every path through
# it, takes the buffers' slow delay and 10 ps more. An end may have more than
# one short path, so the search runs again on what is left.
proc pad_short_branches {margin} {
  set cell BUFx2_ASAP7_75t_R
  set pad_fast 12.0
  set pad_slow 36.0
  set setup_keep 10.0
  set padded 0
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 400 -endpoint_path_count 1 -slack_max $margin] {
    set slack [get_property $path slack]
    set count [expr {int(ceil(($margin - $slack) / $pad_fast))}]
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$count > 3} {
      puts [format "repair: %s short of hold by %.1f ps, left to sign-off" $endpoint [expr {$margin - $slack}]]
      continue
    }
    set chosen ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
        continue
      }
      set cell_of [get_cells -of_objects $pin]
      if {[get_property $cell_of is_macro] || [get_property $pin slack_min] >= $margin} {
        continue
      }
      if {[get_property $pin slack_max] >= $count * $pad_slow + $setup_keep} {
        set chosen $pin
        break
      }
    }
    if {$chosen eq ""} {
      puts [format "repair: %s short of hold by %.1f ps, no branch with setup to give" $endpoint [expr {$margin - $slack}]]
      continue
    }
    lassign [[[ord::get_db_block] findInst [get_full_name $cell_of]] getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $cell -load_pins $chosen -location [list [um $x] [um $y]] \
        -buffer_name hold_branch -net_name hold_branch
    }
    incr padded $count
    puts [format "pad: %s hold %.1f ps, %d buffers at %s" $endpoint $slack $count [get_full_name $chosen]]
  }
  puts "repair: $padded branch buffers"
  return $padded
}
# Under 1p2 the branch padding gets five passes. In a trial with the split
# clock gates, three passes left a register clocked one stage later at +5.7 ps
# of hold at FF in sign-off.
set pad_passes [expr {$::env(BASE_PLAN) eq "1p2" ? {1 2 3 4 5} : {1 2 3}}]
if {$::env(CLOCK_PLAN) ne "1p0"} {
  foreach pass $pad_passes {
    if {[pad_short_branches $eco_hold_margin] == 0} {
      break
    }
  }
}

eco_route_and_write

# Report final timing at both corners on extracted wires
annotate_extracted final
report_stage final

# Pad the hold ends that flat timing reads short
# Flat timing by the layout tool counts a gate's inputs that carry one signal
# as switching together, and the partition's view hides which of its pins do
# (equal result bits share a register). On the first 1p1 release run that read
# six column sums 20 to 22 ps lower flat than on the views at FF
# (column_square[60]: +10.25 ps against -11.79 ps). Under 1p1 a session of
# scripts/flat_hold_ends.tcl on the final netlists and wires lists the top's
# ends below 3 ps at FF in the func mode, with the pins of each short path;
# each gets BUFx2 on the first of those pins whose setup slack takes them.
if {$::env(CLOCK_PLAN) ne "1p0"} {
  set flat_margin 3.0
  foreach round {1 2 3} {
    set flat_lines [flat_hold_ends $flat_margin]
    if {![llength $flat_lines]} {
      break
    }
    eco_begin
    set ::flat_pins {}
    set flat_padded 0
    foreach line $flat_lines {
      incr flat_padded [pad_flat_end $line $flat_margin]
    }
    puts "repair: flat round $round, $flat_padded buffers on [llength $flat_lines] ends that flat timing read short"
    eco_route_and_write
    annotate_extracted final
    report_stage final
  }
  set left [flat_hold_ends 0.0]
  puts "repair: flat timing reads [llength $left] ends below 0 ps of hold at FF after the pads"
}
report_power -corner slow > $build/reports/final_power.rpt

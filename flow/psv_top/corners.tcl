# psv_top slow and fast corners

set build $::env(PSV_TOP_BUILD)
set platform_dir $::env(PLATFORM_DIR)
set ::project_dir [file normalize [file join [file dirname [info script]] .. ..]]
file mkdir $build/reports
set_thread_count $::env(PSV_TOP_THREADS)

# Options of the layout tool, from its hook where the tool has one
set ::hold_repair_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# Read both corners, each with the partition's own view
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(PSV_WARP_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(PSV_WARP_FAST_LIBS)] {
  read_liberty -corner fast $lib
}
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Load a saved stage with its wire values
# The platform leaves M8 and M9 without resistance. Clock wires are estimated
# on M3. The first routed tree ran 60% of its length on M2 and M3, and an
# estimate on M5 had balanced it with half the resistance that it got, so
# the partitions' clock pins ended 150 ps ahead of the hub's registers.
# Global routing keeps a quarter of every layer, as the platform does,
# because at no adjustment the detailed router could not fill what the
# global router gave it.
proc load_stage {name} {
  read_db $::build/$name.odb
  puts "psv_top: loaded $name"
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  set_wire_rc -clock -layer M3
  set_routing_layers -signal M2-M7 -clock M2-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  read_constraints
  set_dont_use [get_lib_cells -quiet $::env(DONT_USE)]
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
  puts "psv_top: wrote $name"
}

# Read the constraints again whenever the wires change, so that the port
# delays count from the mean clock arrival that those wires give. Output
# ports keep the cells' slew limit, as at placement.
proc read_constraints {} {
  read_sdc $::env(PSV_TOP_SDC)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_max_transition 320 [all_outputs]
}

# Extract the routed wires into one SPEF for each corner and time from them
# Timed straight from the extraction, clock buffers read faster than from the
# same wires read back from SPEF (seen on the partition). The SPEF is read
# again after the constraints, because a load set after the parasitics is
# timed wrongly until they are read anew. The extraction gives one model of
# the rules, so the fast file is a copy of the slow one, kept under its own
# name for flat timing.
# Under 1p1 the open layout tool extracts the written DEF, as sign-off
# does: on top trial 8 the flow's own extraction read the strip's
# long clock wires up to 21.5 ps faster at FF than sign-off's, and sign-off
# then found hold 14 ps short between two hub quarters where the flow read
# +2 ps (scripts/extract_open.tcl).
proc annotate_extracted {name} {
  if {$::env(CLOCK_PLAN) ne "1p0"} {
    set def $::build/${name}_extract.def
    write_def $def
    set lefs [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(PSV_WARP_LEF)]
    exec env EXTRACT_LEFS=$lefs EXTRACT_DEF=$def \
      EXTRACT_RULES=[file join $::platform_dir rcx_patterns.rules] EXTRACT_SETRC=[file join $::platform_dir setRC.tcl] \
      EXTRACT_SPEF=$::build/${name}_slow.spef \
      $::env(OPEN_ROAD) -no_init -threads 1 -exit [file join $::project_dir scripts extract_open.tcl] >@ stdout
    file delete $def
  } else {
    extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
    write_spef $::build/${name}_slow.spef
  }
  file copy -force $::build/${name}_slow.spef $::build/${name}_fast.spef
  foreach pass {1 2} {
    foreach corner {slow fast} {
      read_spef -corner $corner $::build/${name}_$corner.spef
    }
    if {$pass == 1} {
      read_constraints
    }
  }
}

# Report setup and hold at both corners
proc report_stage {stage} {
  set report $::build/reports/${stage}_timing.rpt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -corner slow > $report
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -corner fast >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_checks -path_delay max -format end -group_path_count 100 -corner slow > $::build/reports/${stage}_setup_ends.rpt
  report_checks -path_delay min -format end -group_path_count 100 -corner fast > $::build/reports/${stage}_hold_ends.rpt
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

# Pull logic that repair left in a channel back into the hub strip
# Repair places rebuilt and resized cells itself, and a few land in a channel
# mouth, where the floorplan allows repeaters only. The feature-ready gates
# that placement put at the strip's edge below the notch stay there.
source [file dirname [info script]]/hub.tcl
proc pull_logic {} {
  set block [ord::get_db_block]
  set hub_low [[[$block findInst u_warp0] getBBox] yMax]
  set hub_high [[[$block findInst u_warp3] getBBox] yMin]
  set pulled 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [regexp {^(BUF|INV|HB|TAP|FILL|DECAP)} [$master getName]]
        || [odb::dbIntProperty_find $inst port_gate] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$y >= $hub_low && $y + [$master getHeight] <= $hub_high} {
      continue
    }
    $inst setLocation $x [expr {$y < $hub_low ? $hub_low : $hub_high - [$master getHeight]}]
    incr pulled
  }
  puts "repair: $pulled logic cells pulled back into the hub strip"
}

# Measure the late clock arrival at each partition pin and the hub registers' mean
proc clock_arrivals {corner} {
  set arrivals [dict create]
  foreach index {0 1 2 3 4 5 6 7} {
    with_output_to_variable text {report_arrival -scene $corner -digits 1 [get_pins u_warp$index/clk]}
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      dict set arrivals u_warp$index [list $early $late]
    }
  }
  set lates {}
  foreach pin [all_registers -clock_pins -rise_clock core_clk -edge_triggered] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $corner -digits 1 $pin}
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend lates $late
    }
  }
  set mean [expr {[::tcl::mathop::+ 0.0 {*}$lates] / [llength $lates]}]
  dict set arrivals hub [list [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] $mean [llength $lates]]
  return $arrivals
}

# Show each partition's clock pin against the hub registers
proc report_clock_arrivals {} {
  foreach corner {slow fast} {
    set arrivals [clock_arrivals $corner]
    foreach index {0 1 2 3 4 5 6 7} {
      lassign [dict get $arrivals u_warp$index] early late
      puts [format "partition clock u_warp%d %s: %.1f to %.1f ps" $index $corner $early $late]
    }
    lassign [dict get $arrivals hub] low high mean count
    puts [format "register clock %s: %d pins, %.1f to %.1f ps, mean %.1f" $corner $count $low $high $mean]
  }
}

# Route again the nets that short each other
# The router stops on a layout that it cannot improve, and extraction gives
# up on any short between two nets. The wires of those nets, and of every
# net in a violation within 2 um of such a short, are taken out, and the
# router draws with another seed, up to three times.
proc shorted_nets {report} {
  set shorts {}
  set entries {}
  set file [open $report]
  set type ""
  set nets {}
  while {[gets $file line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      continue
    }
    if {[regexp {srcs: (.*)$} $line -> sources]} {
      set nets {}
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name] && $name ni {VDD VSS}} {
          lappend nets $name
        }
      }
      continue
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend entries [list $x1 $y1 $x2 $y2 $nets]
      if {$type eq "Short" && [llength $nets] == 2} {
        lappend shorts [list $x1 $y1 $x2 $y2]
      }
    }
  }
  close $file
  set names {}
  foreach short $shorts {
    lassign $short sx1 sy1 sx2 sy2
    foreach entry $entries {
      lassign $entry x1 y1 x2 y2 nets
      if {$x2 >= $sx1 - 2 && $x1 <= $sx2 + 2 && $y2 >= $sy1 - 2 && $y1 <= $sy2 + 2} {
        foreach name $nets {
          if {$name ni $names} {
            lappend names $name
          }
        }
      }
    }
  }
  return $names
}

proc route_shorts {report} {
  set block [ord::get_db_block]
  foreach seed {7 11 13} {
    set names [shorted_nets $report]
    if {[llength $names] == 0} {
      break
    }
    foreach name $names {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "drc: routing [llength $names] nets around shorts again, seed $seed"
    detailed_route -output_drc $report -bottom_routing_layer M2 -top_routing_layer M7 \
      -droute_time_limit 1200 -verbose 1 -or_seed $seed
    set file [open $report]
    set violations [llength [regexp -all -inline -line {^\s*violation type} [read $file]]]
    close $file
    puts "drc: $violations router violations"
  }
}

# List the pins over the slew limit, and find a cell one drive size larger
proc slew_violators {} {
  set pins {}
  with_output_to_variable text {report_check_types -max_slew -violators}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}
proc larger_cell {name} {
  if {![regexp {^(.+?)x([0-9]+)(p[0-9]+)?(f?)_ASAP7_75t_([LR])$} $name -> function drive fraction fast vt]} {
    return ""
  }
  set present [expr {$drive + ($fraction eq "" ? 0 : 0.5)}]
  set best ""
  set best_drive 1e9
  foreach cell [get_lib_cells -quiet */${function}x*_ASAP7_75t_L] {
    set candidate [get_name $cell]
    if {[regexp {^(.+?)x([0-9]+)(p[0-9]+)?f?_ASAP7_75t_L$} $candidate -> other size part] && $other eq $function} {
      set value [expr {$size + ($part eq "" ? 0 : 0.5)}]
      if {$value > $present && $value < $best_drive && ![get_property $cell dont_use]} {
        set best $candidate
        set best_drive $value
      }
    }
  }
  return $best
}

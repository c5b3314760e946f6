# Flat timing across the hierarchy

set stage $::env(FLAT_STAGE)
set out $::env(FLAT_OUT)
file mkdir $out
set_thread_count $::env(FLAT_THREADS)

# Stop with a FAIL line on a missing input
proc require {args} {
  foreach path $args {
    if {![file isfile $path]} {
      puts "flat_timing: FAIL missing file $path"
      exit 1
    }
  }
}

# Estimate the top's wires from its placement
# The estimate is written as SPEF so that the timing sessions read the top
# exactly as they will read its extracted wires once it is routed. Liberty is
# read first, because without it the file's capacitances come out in farads
# under a picofarad unit.
if {$stage eq "estimate"} {
  require $::env(FLAT_TOP_DB) {*}$::env(FLAT_LIBS)
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  read_db $::env(FLAT_TOP_DB)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  estimate_parasitics -placement -spef_file $::env(FLAT_TOP_SPEF)
  require $::env(FLAT_TOP_SPEF)
  puts "flat_timing: estimated the top's wires from $::env(FLAT_TOP_DB) into $::env(FLAT_TOP_SPEF)"
  exit 0
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set estimate $::env(FLAT_ESTIMATE)
set instances $::env(FLAT_INSTANCES)
set label [expr {$estimate ? "ESTIMATE" : "routed"}]
puts "flat_timing: $mode $corner, $label"
require {*}$::env(FLAT_LIBS) $::env(FLAT_SDC) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
  $::env(FLAT_PART_NETLIST) $::env(FLAT_PART_SPEF)

# Read one corner's cells and both levels' netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PART_NETLIST)
link_design psv_top
puts "flat_timing: linked $::env(FLAT_TOP_NETLIST) with $::env(FLAT_PART_NETLIST) below it"

# Read the wires, the constraints, then the wires again
# The port budgets count from the mean clock arrival, which needs the wires,
# and a load set after the parasitics is timed wrongly until they are read anew.
proc read_wires {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $::env(FLAT_INSTANCES) {
    read_spef -path $instance $::env(FLAT_PART_SPEF)
  }
}
read_wires
set ::clock_tree_built [expr {!$estimate}]
read_sdc $::env(FLAT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Time the partitions' own trees from their root buffers before the top has one
# The top's clock nets are then single wires with hundreds of sinks, and their
# slew reached the partitions' root buffers at up to 180 ps of delay, against
# 23 ps in the partition's own timing. The partition clock is therefore also
# defined at each root buffer's input, with the slew that the partition's port
# driver gives there, and propagated from it. The top's registers and ports keep
# an ideal clock at the partitions' mean insertion delay, as a top tree balanced
# to the partitions would give them.
if {$estimate} {
  set clock [get_clocks $::env(FLAT_PART_CLOCK)]
  set roots {}
  foreach instance $instances {
    foreach pin [get_pins -of_objects [get_nets $instance/$::env(FLAT_PART_CLOCK_PIN)]] {
      if {[string match $instance/* [get_full_name $pin]] && ![get_property $pin is_hierarchical]} {
        lappend roots $pin
      }
    }
  }
  foreach root $roots {
    if {[get_name $clock] ni [lmap reached [get_property $root clocks] {get_name $reached}]} {
      puts "flat_timing: FAIL [get_full_name $root] is not reached by [get_name $clock] from the top"
      exit 1
    }
  }
  if {[llength $roots] != [llength $instances]} {
    puts "flat_timing: FAIL [llength $roots] clock roots for [llength $instances] instances"
    exit 1
  }
  create_clock -name [get_name $clock] -period [get_property $clock period] \
    [concat [get_property $clock sources] $roots]
  set_propagated_clock $roots
  set_assigned_transition $::env(FLAT_ROOT_SLEW) $roots

  set first [lindex $instances 0]
  set total 0.0
  set sinks 0
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    if {![string match $first/* [get_full_name $pin]]} {
      continue
    }
    with_output_to_variable arrival {report_arrival -digits 3 $pin}
    if {[regexp "\\([get_name $clock] \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late]} {
      set total [expr {$total + ($early + $late) / 2}]
      incr sinks
    }
  }
  if {!$sinks} {
    puts "flat_timing: FAIL no registers of $first on [get_name $clock]"
    exit 1
  }
  set insertion [expr {$total / $sinks}]
  set_clock_latency $insertion $clock
  append label [format " (top wires from placement, %d root buffers propagated, top clock ideal at %.1f ps)" \
    [llength $roots] $insertion]
  puts [format "flat_timing: %s insertion delay %.1f ps, the mean over %d registers of %s" \
    [get_name $clock] $insertion $sinks $first]
}
read_wires
puts "flat_timing: read $::env(FLAT_SDC), $::env(FLAT_TOP_SPEF), and $::env(FLAT_PART_SPEF) for $instances"

set failures {}

# Count loaded nets without wires
# Nets from tie cells carry a constant, so no delay depends on their wires.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
regexp {Found (\d+) partially unannotated} $annotation -> partial
set unannotated {}
set constant 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pattern [string map {[ \\[ ] \\]} $name]
  set pin [get_pins -quiet $pattern]
  set cell [get_cells -quiet -of_objects $pin]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pattern]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$pin ne "" && ($net eq "" || (![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]))} {
    continue
  }
  if {$cell ne "" && [string match TIE* [get_property $cell ref_name]]} {
    incr constant
    continue
  }
  lappend unannotated $name
}
puts "flat_timing: [llength $unannotated] loaded drivers without wires, $partial in part, $constant tie cells left out"
foreach name [lrange $unannotated 0 19] {
  puts "flat_timing: no wires on the net of $name"
}
if {[llength $unannotated] || $partial} {
  lappend failures "unannotated nets"
}

# Check for unclocked registers, unconstrained endpoints and loops
# A register that no clock reaches has no paths, so it would pass unseen.
with_output_to_variable setup_problems {
  check_setup -verbose -no_clock -unconstrained_endpoints -loops -multiple_clock -generated_clocks
}
set setup_lines {}
foreach line [split $setup_problems \n] {
  if {[regexp {^\[(WARNING|INFO)} $line]} {
    puts $line
  } elseif {[string trim $line] ne ""} {
    lappend setup_lines $line
  }
}

# Set aside the inputs that nothing reads
# Such a port is its own endpoint with no check to make, so check_setup
# lists it as unconstrained. Each one is named, and the count line goes only
# when every listed endpoint is such a port.
proc unread_input {name} {
  set port [get_ports -quiet $name]
  if {$port eq "" || [get_property $port direction] ne "input"} {
    return 0
  }
  set net [get_nets -quiet -of_objects $port]
  return [expr {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0}]
}
set unread {}
set kept {}
foreach line $setup_lines {
  if {[unread_input [string trim $line]]} {
    lappend unread [string trim $line]
  } else {
    lappend kept $line
  }
}
set setup_lines {}
foreach line $kept {
  if {[regexp {There are (\d+) unconstrained endpoints} $line -> count] && $count == [llength $unread]} {
    continue
  }
  lappend setup_lines $line
}
if {[llength $unread]} {
  puts "flat_timing: [llength $unread] unread inputs set aside as endpoints without a check: $unread"
}
if {[llength $setup_lines]} {
  puts "flat_timing: check_setup gave [llength $setup_lines] lines, the first of them:"
  foreach line [lrange $setup_lines 0 9] {
    puts "flat_timing:   $line"
  }
  lappend failures "clocks or constraints"
} else {
  puts "flat_timing: every register clocked and every endpoint constrained"
}

# Sort the leaf cells and registers by the instance above them
# A path's class follows the cells at its two ends. Cells under an instance
# that FLAT_INSTANCES leaves out fall in no class, so their paths fail the
# coverage check below.
proc owner {object} {
  set name [get_full_name $object]
  set slash [string first / $name]
  return [expr {$slash < 0 ? "top" : [string range $name 0 [expr {$slash - 1}]]}]
}
set cells [dict create top {}]
set registers [dict create top {}]
foreach instance $instances {
  dict set cells $instance {}
  dict set registers $instance {}
}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical]} {
    dict lappend cells [owner $cell] $cell
  }
}
foreach cell [all_registers -cells] {
  dict lappend registers [owner $cell] $cell
}
foreach owner [dict keys $cells] {
  puts [format "flat_timing: %-8s %7d cells, %6d registers and macros" $owner \
    [llength [dict get $cells $owner]] [llength [dict get $registers $owner]]]
}

# Time one class of paths, keeping each clock's worst path and each failing endpoint
proc clock_name {path} {
  set clock [get_property $path endpoint_clock]
  return [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
}
proc time_class {class side where args} {
  global class_worst class_failing inside_worst
  foreach {option objects} $args {
    if {![llength $objects]} {
      return
    }
  }
  set low {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set key [list $class $side [clock_name $path]]
    set slack [get_property $path slack]
    if {![dict exists $class_worst $key] || $slack < [lindex [dict get $class_worst $key] 0]} {
      dict set class_worst $key [list $slack $where]
    }
    if {$low eq "" || $slack < [get_property $low slack]} {
      set low $path
    }
  }
  if {$where ne "" && $low ne ""} {
    dict set inside_worst [list $side $where] [list [get_property $low slack] \
      [get_full_name [get_property $low startpoint]] [get_full_name [get_property $low endpoint]]]
  }
  if {$low eq "" || [get_property $low slack] >= 0} {
    return
  }
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 {*}$args] {
    set key [list $class $side [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    if {![dict exists $class_failing $key] || $slack < [lindex [dict get $class_failing $key] 1]} {
      dict set class_failing $key [list [clock_name $path] $slack]
    }
  }
}

# Report setup and hold per class and clock
# Paths are classed by their two ends: both in one partition, registers of the
# top or across a partition's edge, and paths from or to a port. The port
# budgets count from the register nearest the mean clock arrival. Flat, that
# mean takes in the partitions' 46,000 registers, while the top's sign-off
# takes the top's own, so port slack is measured against another reference
# here and is judged by the top's sign-off unless FLAT_JUDGE_PORTS is 1.
set classes {partition boundary port}
set class_label {partition "partition registers" boundary "top and boundary registers" port "port paths"}
set judge_ports $::env(FLAT_JUDGE_PORTS)
set every_register [concat {*}[dict values $registers]]
set class_worst {}
set class_failing {}
set inside_worst {}
set summary [open $out/summary.txt w]
puts $summary "$mode $corner $label"
foreach {side check} {max setup min hold} {
  foreach instance $instances {
    time_class partition $side $instance -from [dict get $registers $instance] -to [dict get $cells $instance]
  }
  time_class boundary $side "" -from $every_register -to [dict get $cells top]
  foreach instance $instances {
    set others [concat {*}[dict values [dict remove $registers $instance]]]
    time_class boundary $side "" -from $others -to [dict get $cells $instance]
  }
  time_class port $side "" -from [all_inputs -no_clocks]
  time_class port $side "" -to [all_outputs]

  # Check that every path falls in a class
  set outside 0
  set lowest 0.0
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set clock [clock_name $path]
    set slack [get_property $path slack]
    set lowest [expr {min($lowest, $slack)}]
    set found {}
    foreach class $classes {
      if {[dict exists $class_worst [list $class $side $clock]]} {
        lappend found [lindex [dict get $class_worst [list $class $side $clock]] 0]
      }
    }
    if {![llength $found] || [tcl::mathfunc::min {*}$found] > $slack + 0.01} {
      puts [format "flat_timing: %s path in no class, %.1f ps  %s -> %s" $check $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      incr outside
    }
  }
  if {$lowest < 0} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
      set endpoint [get_full_name [get_property $path endpoint]]
      set found 0
      foreach class $classes {
        incr found [dict exists $class_failing [list $class $side $endpoint]]
      }
      if {!$found} {
        puts "flat_timing: $check failing endpoint in no class: $endpoint"
        incr outside
      }
    }
  }
  if {$outside} {
    lappend failures "$check paths outside the classes"
  }

  # Write each class's worst slack, total and failing endpoints per clock
  foreach class $classes {
    set clocks [lsort -unique [lmap key [dict keys $class_worst [list $class $side *]] {lindex $key 2}]]
    foreach clock $clocks {
      lassign [dict get $class_worst [list $class $side $clock]] slack where
      set tns 0.0
      set count 0
      dict for {key value} $class_failing {
        if {[lrange $key 0 1] eq [list $class $side] && [lindex $value 0] eq $clock} {
          set tns [expr {$tns + [lindex $value 1]}]
          incr count
        }
      }
      set line [format "%-5s %-26s %-10s wns %8.1f ps  tns %10.1f ps  failing endpoints %d" \
        $check [dict get $class_label $class] $clock $slack $tns $count]
      if {$where ne ""} {
        append line ", worst in $where"
      }
      puts "flat_timing: $mode $corner $line"
      puts $summary $line
    }
  }
}

# Give each class its verdict
# A class without a setup or a hold path fails, because nothing in it was timed.
set class_lines {}
foreach class $classes {
  set name [dict get $class_label $class]
  set judged [expr {$class ne "port" || $judge_ports}]
  set reasons {}
  set notes {}
  foreach {side check} {max setup min hold} {
    set keys [dict keys $class_worst [list $class $side *]]
    if {![llength $keys]} {
      lappend reasons "no $check path"
      lappend notes "no $check path"
      continue
    }
    set slack [tcl::mathfunc::min {*}[lmap key $keys {lindex [dict get $class_worst $key] 0}]]
    set count [llength [dict keys $class_failing [list $class $side *]]]
    lappend notes [format "%s %.1f ps (%d failing endpoints)" $check $slack $count]
    foreach key $keys {
      if {$judged && [lindex [dict get $class_worst $key] 0] < 0} {
        lappend reasons "$check on [lindex $key 2]"
      }
    }
  }
  if {!$judged} {
    append name ", slack judged by the top's sign-off"
  }
  set line "$mode $corner $name: [join $notes {, }]"
  if {[llength $reasons]} {
    lappend class_lines "FAIL $line"
    lappend failures {*}[lmap reason $reasons {string cat $reason " in " [dict get $class_label $class]}]
  } else {
    lappend class_lines "PASS $line"
  }
}

# Report the worst path inside each partition
foreach {side check} {max setup min hold} {
  foreach instance $instances {
    if {![dict exists $inside_worst [list $side $instance]]} {
      continue
    }
    lassign [dict get $inside_worst [list $side $instance]] slack start end
    set line [format "%-5s inside %-8s %8.1f ps  %s -> %s" $check $instance $slack $start $end]
    puts "flat_timing: $mode $corner $line"
    puts $summary $line
  }
}

# Report the worst paths across each partition's edge
foreach {side check} {max setup min hold} {
  report_checks -path_delay $side -through [get_pins [lmap instance $instances {string cat $instance /*}]] \
    -group_path_count $::env(FLAT_PATHS) -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} > $out/boundary_$check.rpt
  foreach instance $instances {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -through [get_pins $instance/*] -group_path_count 1] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      continue
    }
    set line [format "%-5s edge %-8s %8.1f ps  %s -> %s" $check $instance [get_property $worst slack] \
      [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
    puts "flat_timing: $mode $corner $line"
    puts $summary $line
  }
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/worst_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $out/worst_hold.rpt

# Give the verdict
foreach line $class_lines {
  puts "flat_timing: $line"
  puts $summary $line
}
if {[llength $failures]} {
  set verdict "FAIL $mode $corner ($label): [join $failures {, }]"
} else {
  set verdict "PASS $mode $corner ($label)"
}
puts $summary $verdict
close $summary
puts "flat_timing: $verdict"
exit [expr {[llength $failures] ? 1 : 0}]

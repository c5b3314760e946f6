# Clock tree figures at one corner

set started [clock seconds]

# Stop with a FAIL line
proc fail {message} {
  puts "clock_tree_report: FAIL $message"
  exit 1
}

foreach name {CLOCK_TREE_LEVEL CLOCK_TREE_CORNER CLOCK_TREE_DB CLOCK_TREE_LIBS CLOCK_TREE_SPEF CLOCK_TREE_SDC
  CLOCK_TREE_CLOCKS CLOCK_TREE_SRAMS CLOCK_TREE_OUT CLOCK_TREE_THREADS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
set level $::env(CLOCK_TREE_LEVEL)
set corner $::env(CLOCK_TREE_CORNER)
set spef $::env(CLOCK_TREE_SPEF)
foreach path [list $::env(CLOCK_TREE_DB) $spef $::env(CLOCK_TREE_SDC) {*}$::env(CLOCK_TREE_LIBS)] {
  if {![file isfile $path]} {
    fail "$level $corner: no file $path"
  }
}
file mkdir [file dirname $::env(CLOCK_TREE_OUT)]
set_thread_count $::env(CLOCK_TREE_THREADS)

# Load one corner, the layout and its extracted wires
foreach lib $::env(CLOCK_TREE_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_TREE_DB)
read_spef $spef

# Read the constraints with the built tree, then the wires again
# A load that the constraints set after the first read is timed wrongly until
# the wires are read anew.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# Time the tree without the constraints' derates
# With a single corner the early and late arrivals still differ, because the
# early analysis takes the low end of each Liberty pin's capacitance range.
unset_timing_derate
puts "clock_tree_report: $level $corner loaded in [expr {[clock seconds] - $started}] s, derates removed"

set to_ps [expr {1e12}]
set rows {}

# Group of a sink: a register, an SRAM or a partition
set group_names {registers registers sram {SRAM clock pins} partition {partition clock pins}}
proc sink_group {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  if {![$master isBlock]} {
    return registers
  }
  if {[$master getName] in $::env(CLOCK_TREE_SRAMS)} {
    return sram
  }
  return partition
}

# Whether a cell drives a clock, as a clock gate does
proc drives_clock {pin} {
  foreach out [get_pins -of_objects [$pin instance] -filter "direction == output"] {
    if {[sta::is_clock $out]} {
      return 1
    }
  }
  return 0
}

# Early or late path of the clock's rising edge to a pin
proc clock_path {pin clock side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL" || $path eq "" || ![string match "* [get_name $clock] ^ (clock prop)*" [$path tag]]} {
    return ""
  }
  return $path
}

# Cells on a clock path, the sink's own cell left out
proc path_cells {path sink} {
  set cells {}
  foreach pin [$path pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set name [get_full_name [$pin instance]]
    if {$name ne $sink && $name ni $cells} {
      lappend cells $name
    }
  }
  return $cells
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Measure each clock's sinks
set path_instances {}
set early_of {}
set late_of {}
set middle_of {}
set stages_of {}
foreach name $::env(CLOCK_TREE_CLOCKS) {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    fail "$level $corner: the constraints define no clock $name"
  }
  set port [get_full_name [lindex [$clock sources] 0]]
  set edge [expr {[$clock time rise] * $to_ps}]
  set falling [llength [all_registers -clock_pins -fall_clock $clock -edge_triggered]]
  if {$falling} {
    fail "$level $corner: $falling sinks of $name take its falling edge, which this report does not measure"
  }

  set gates 0
  foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    if {[drives_clock $pin]} {
      incr gates
      continue
    }
    set sink [get_full_name [$pin instance]]
    set early [clock_path $pin $clock min]
    set late [clock_path $pin $clock max]
    if {$early eq "" || $late eq ""} {
      fail "$level $corner: no propagated $name arrival at [get_full_name $pin]"
    }
    set early_ps [expr {[$early arrival] * $to_ps - $edge}]
    set late_ps [expr {[$late arrival] * $to_ps - $edge}]
    set cells [path_cells $late $sink]
    foreach cell $cells {
      dict set path_instances $cell 1
    }
    set group [sink_group $pin]
    dict lappend early_of $name,$group $early_ps
    dict lappend late_of $name,$group $late_ps
    dict lappend middle_of $name,$group [expr {($early_ps + $late_ps) / 2}]
    dict incr stages_of $name,$group,[llength $cells]
    if {$group ne "registers"} {
      lappend rows [list pin $name $group [get_full_name $pin] [llength $cells] \
        [format %.2f $early_ps] [format %.2f $late_ps] [format %.2f [expr {($early_ps + $late_ps) / 2}]]]
    }
  }

  # Summarize each group of sinks
  foreach group {registers sram partition} {
    if {![dict exists $middle_of $name,$group]} {
      continue
    }
    set middle [dict get $middle_of $name,$group]
    set summary [list arrival $name $group $port [llength $middle] \
      [format %.2f [tcl::mathfunc::min {*}$middle]] [format %.2f [mean $middle]] [format %.2f [tcl::mathfunc::max {*}$middle]] \
      [format %.2f [mean [dict get $early_of $name,$group]]] [format %.2f [mean [dict get $late_of $name,$group]]]]
    lappend rows $summary
    lassign [lrange $summary 5 7] low average high
    puts "clock_tree_report: $level $corner $name at [llength $middle] [dict get $::group_names $group]:\
      $low to $high ps, mean $average ps"
  }
  if {![dict exists $middle_of $name,registers]} {
    fail "$level $corner: $name reaches no register"
  }
  dict for {key count} $stages_of {
    lassign [split $key ,] clock_name group cells
    if {$clock_name eq $name} {
      lappend rows [list stages $name $group $cells $count]
    }
  }
  lappend rows [list gates $name $gates]
}

# Require wires at every driver of the measured clock paths
set ports [lmap clock $::env(CLOCK_TREE_CLOCKS) {get_full_name [lindex [[get_clocks $clock] sources] 0]}]
set plain {}
dict for {cell found} $path_instances {
  dict set plain [string map {\\ {}} $cell] 1
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set bare {}
foreach line [split $annotation \n] {
  set pin [string map {\\ {}} [string trim $line]]
  if {$pin eq "" || [string match Found* $pin]} {
    continue
  }
  if {[dict exists $plain [string range $pin 0 [string last / $pin]-1]] || $pin in $ports} {
    lappend bare $pin
  }
}
if {[llength $bare]} {
  fail "$level $corner: [llength $bare] clock drivers have no wires in $spef, first [lindex $bare 0]"
}
puts "clock_tree_report: $level $corner every clock driver on the measured paths has wires ([dict size $path_instances] cells)"

# Write the rows
set out [open $::env(CLOCK_TREE_OUT) w]
puts $out [join [list session $level $corner $::env(CLOCK_TREE_DB) $spef] \t]
foreach row $rows {
  puts $out [join $row \t]
}
puts $out [join [list path_cells [dict size $path_instances]] \t]
puts $out [join [list end [expr {[llength $rows] + 2}]] \t]
close $out
puts "clock_tree_report: $level $corner wrote [llength $rows] rows to $::env(CLOCK_TREE_OUT) in [expr {[clock seconds] - $started}] s"

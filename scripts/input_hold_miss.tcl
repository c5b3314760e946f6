# Hold at the input-port registers with and without their hold buffers
#
# Reads a routed level at one corner (Liberty, SPEF and the functional SDC)
# and times the shortest path from each functional input port into each
# register's data pin. For every end it takes the slack, and the slack less
# the delay of the hold buffers (cells named hold*) on that path: the miss
# that the repair padded, read on the final wires with the buffers' own
# delay taken out. Scan inputs, the scan enable and the clock are left out.
# Stops with a FAIL line when a file is missing or no path is found.

foreach name {INPUT_HOLD_DB INPUT_HOLD_LIBS INPUT_HOLD_SPEF INPUT_HOLD_SDC INPUT_HOLD_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "input_hold_miss: FAIL $name is not set"
    exit 1
  }
}
foreach path [concat $::env(INPUT_HOLD_DB) $::env(INPUT_HOLD_LIBS) $::env(INPUT_HOLD_SPEF) $::env(INPUT_HOLD_SDC)] {
  if {![file isfile $path]} {
    puts "input_hold_miss: FAIL no file $path"
    exit 1
  }
}
set margin $::env(INPUT_HOLD_MARGIN)
foreach lib $::env(INPUT_HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(INPUT_HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(INPUT_HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(INPUT_HOLD_SPEF)

set time_ps [expr {[sta::unit_scale time] * 1e12}]
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[string match scan_* $name] || [string match test_* $name]} {
    continue
  }
  lappend inputs $port
}
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set inputs [lmap port $inputs {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
if {![llength $inputs]} {
  puts "input_hold_miss: FAIL no functional input port"
  exit 1
}

set ends 0
set padded 0
set worst_now 1e9
set worst_before 1e9
set worst_end ""
set below_zero 0
set below_margin 0
set delay_sum 0.0
foreach path [find_timing_paths -path_delay min -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  set end_name [get_full_name $end]
  if {[string first / $end_name] < 0 || [string match */SI $end_name]} {
    continue
  }
  set slack [expr {[get_property $path slack] * $time_ps}]
  if {![string is double -strict $slack]} {
    puts "input_hold_miss: FAIL no slack at $end_name"
    exit 1
  }
  # Delay of the hold buffers on the path: arrival at a hold cell's output
  # less the arrival at the point before it
  set delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [get_cells -quiet -of_objects $pin]
    if {$previous ne "" && $cell ne "" && [string match hold* [get_full_name $cell]] &&
        [get_property $pin direction] eq "output"} {
      set delay [expr {$delay + ($arrival - $previous) * $time_ps}]
    }
    set previous $arrival
  }
  set before [expr {$slack - $delay}]
  incr ends
  if {$delay > 0} {
    incr padded
  }
  set delay_sum [expr {$delay_sum + $delay}]
  if {$slack < $worst_now} {
    set worst_now $slack
  }
  if {$before < $worst_before} {
    set worst_before $before
    set worst_end $end_name
  }
  if {$before < 0} {
    incr below_zero
  }
  if {$before < $margin} {
    incr below_margin
  }
}
if {$ends == 0} {
  puts "input_hold_miss: FAIL no path from an input port to a register"
  exit 1
}
puts [format "input_hold_miss: %d register ends behind %d input ports, %d with hold buffers on the path (%.1f ps of them)" \
  $ends [llength $inputs] $padded $delay_sum]
puts [format "input_hold_miss: slack now at worst %+.1f ps; without the buffers' delay at worst %+.1f ps (%s)" \
  $worst_now $worst_before $worst_end]
puts [format "input_hold_miss: without the buffers %d ends miss hold and %d miss the %.1f ps margin" \
  $below_zero $below_margin $margin]

# Fast-corner hold by session

# Check the environment
foreach name {HOLD_SESSION HOLD_DB HOLD_SDC HOLD_FAST_LIBS HOLD_FAST_SPEF HOLD_OUT HOLD_THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold sessions: $name is not set"
  }
}
set session $::env(HOLD_SESSION)
if {$session ni {fast both}} {
  error "hold sessions: HOLD_SESSION must be fast or both, not '$session'"
}
if {$session eq "both"} {
  foreach name {HOLD_SLOW_LIBS HOLD_SLOW_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "hold sessions: $name is not set for the two-corner session"
    }
  }
}
set inputs [concat $::env(HOLD_DB) $::env(HOLD_SDC) $::env(HOLD_FAST_LIBS) $::env(HOLD_FAST_SPEF)]
if {$session eq "both"} {
  lappend inputs {*}$::env(HOLD_SLOW_LIBS) $::env(HOLD_SLOW_SPEF)
}
foreach file $inputs {
  if {![file readable $file]} {
    error "hold sessions: cannot read $file"
  }
}
set_thread_count $::env(HOLD_THREADS)

# Read the libraries and the layout
# The fast session reads the fast corner alone, as sign-off does; the other
# loads both corners, as the layout flow does.
puts "hold sessions: $session session of $::env(HOLD_DB)"
if {$session eq "both"} {
  define_corners slow fast
  foreach lib $::env(HOLD_SLOW_LIBS) { read_liberty -corner slow $lib }
  foreach lib $::env(HOLD_FAST_LIBS) { read_liberty -corner fast $lib }
  set scene_args {-scene fast}
} else {
  foreach lib $::env(HOLD_FAST_LIBS) { read_liberty $lib }
  set scene_args {}
}
read_db $::env(HOLD_DB)

# Annotate the parasitics of the session's corners
proc annotate {} {
  if {$::session eq "both"} {
    read_spef -corner slow $::env(HOLD_SLOW_SPEF)
    read_spef -corner fast $::env(HOLD_FAST_SPEF)
  } else {
    read_spef $::env(HOLD_FAST_SPEF)
  }
}

# Parasitics, constraints with the built tree, then the parasitics again, as the
# flow does, so that the port delays count from the routed clock arrivals
set ::clock_tree_built 1
annotate
puts "hold sessions: constraints from $::env(HOLD_SDC)"
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
annotate

set out [open $::env(HOLD_OUT) w]
puts $out "session $session"

# Write the reference register of each clock with its fast-corner arrivals
foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
  set spec [at_mean_arrival $clock]
  set at [lsearch $spec -reference_pin]
  if {$at < 0} {
    error "hold sessions: no reference register for $clock"
  }
  set pin [lindex $spec [expr {$at + 1}]]
  set name [get_full_name $pin]
  with_output_to_variable text [list report_arrival {*}$scene_args -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "hold sessions: no rising arrival of $clock at $name"
  }
  puts $out "reference $clock $name $early $late"
  puts "hold sessions: $clock counts port delays from $name, fast arrival $early to $late ps"
}

# Write the worst hold path of every endpoint at the fast corner, with the kind
# of endpoint, the capture clock and whether the path starts at an input port.
# The kit's time unit is the ps.
puts "hold sessions: timing every endpoint at the fast corner"
set paths [find_timing_paths -path_delay min {*}$scene_args -group_path_count 100000000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
  error "hold sessions: no hold path found"
}
set counts {}
foreach path $paths {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set clock [get_property $path endpoint_clock]
  set clock [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}]
  if {[$end is_top_level_port]} {
    set kind port
  } else {
    set cell [get_property [$end instance] liberty_cell]
    if {$cell eq "" || $cell eq "NULL"} {
      set kind other
    } elseif {[get_property $cell is_memory]} {
      set kind memory
    } elseif {[get_property $cell is_macro]} {
      set kind block
    } elseif {[get_property $cell is_clock_gate]} {
      set kind clock_gate
    } else {
      set kind register
    }
  }
  set from [expr {[$start is_top_level_port] ? "port" : "cell"}]
  dict incr counts $kind
  puts $out [format "endpoint %s %.3f %s %s %s" [get_full_name $end] [get_property $path slack] $kind $clock $from]
}
puts $out "end [llength $paths]"
close $out
puts "hold sessions: $session session, [llength $paths] endpoints ([join [lmap {kind count} $counts {list $count $kind}] {, }]) written to $::env(HOLD_OUT)"

# Hold at the fast corner of a routed top, read in a session with the fast corner
# alone (as sign-off reads it) or with both corners loaded (as the layout flow
# reads it), from the same parasitics. Written to trace why the flow's FF hold
# differs from sign-off's at paths that start at input ports.
#
# Environment:
#   HOLD_SESSION    one or two
#   HOLD_DB         routed top database
#   HOLD_SDC        the top's constraints of one mode
#   HOLD_SLOW_LIBS  Liberty files of the slow corner, partition view included
#   HOLD_FAST_LIBS  Liberty files of the fast corner, partition view included
#   HOLD_SLOW_SPEF  parasitics for the slow corner
#   HOLD_FAST_SPEF  parasitics for the fast corner
#   HOLD_OUT        file for the results
#   HOLD_THREADS    thread count
#
# The results: one line 'reference CLOCK PIN EARLY_PS LATE_PS' for each clock,
# with the register that at_mean_arrival chose and its fast-corner arrival, then
# 'slack ENDPOINT PS' for the worst hold endpoints at the fast corner.

foreach name {HOLD_SESSION HOLD_DB HOLD_SDC HOLD_SLOW_LIBS HOLD_FAST_LIBS HOLD_SLOW_SPEF HOLD_FAST_SPEF HOLD_OUT HOLD_THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold_sessions: $name is not set"
  }
}
set session $::env(HOLD_SESSION)
if {$session ni {one two}} {
  error "hold_sessions: HOLD_SESSION must be one or two, not '$session'"
}
set_thread_count $::env(HOLD_THREADS)

if {$session eq "two"} {
  define_corners slow fast
  foreach lib $::env(HOLD_SLOW_LIBS) { read_liberty -corner slow $lib }
  foreach lib $::env(HOLD_FAST_LIBS) { read_liberty -corner fast $lib }
  set corner_args {-corner fast}
} else {
  foreach lib $::env(HOLD_FAST_LIBS) { read_liberty $lib }
  set corner_args {}
}
read_db $::env(HOLD_DB)

proc annotate {} {
  if {$::session eq "two"} {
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
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
annotate

set out [open $::env(HOLD_OUT) w]
foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
  set spec [at_mean_arrival $clock]
  set at [lsearch $spec -reference_pin]
  if {$at < 0} {
    error "hold_sessions: no reference register for $clock"
  }
  set pin [lindex $spec [expr {$at + 1}]]
  set vertex [lindex [$pin vertices] 0]
  set arrivals {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} {
      error "hold_sessions: no arrival at [get_full_name $pin]"
    }
    lappend arrivals [format %.1f [expr {[$path arrival] * 1e12}]]
  }
  puts $out "reference $clock [get_full_name $pin] [join $arrivals { }]"
}

# Worst hold endpoints at the fast corner; the kit's time unit is the ps
set paths [find_timing_paths -path_delay min {*}$corner_args -group_path_count 400 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  error "hold_sessions: no hold path found"
}
foreach path $paths {
  puts $out [format "slack %s %.3f" [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
close $out
puts "hold_sessions: $session-corner session, [llength $paths] endpoints written to $::env(HOLD_OUT)"

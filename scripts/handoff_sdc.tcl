# Hand-off constraints with resolved delays

set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set spef $::env(HANDOFF_SPEF)
file mkdir [file dirname $out]

# Load one corner and the final layout
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $spef

# Read the constraints as sign-off reads them
# The SPEF is read again because a load set after it is timed wrongly until then.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
puts "handoff sdc: $design $mode $corner read with propagated clocks and extracted wires"

# Name the session's units for the file
proc unit_name {quantity} {
  set names {time {1e-12 ps 1e-09 ns} capacitance {1e-15 fF 1e-12 pF}}
  set scale [format %g [sta::unit_scale $quantity]]
  if {![dict exists [dict get $names $quantity] $scale]} {
    error "handoff sdc: no SDC unit for a $quantity scale of $scale"
  }
  dict get [dict get $names $quantity] $scale
}
set time_scale [sta::unit_scale time]
set units "-time [unit_name time] -capacitance [unit_name capacitance]"

# Keep the worst port slacks in ps for the read-back
proc port_slack {side direction ports} {
  set paths [find_timing_paths -path_delay $side $direction $ports]
  if {![llength $paths]} {
    return ""
  }
  format %.4f [expr {[get_property [lindex $paths 0] slack] * [sta::unit_scale time] * 1e12}]
}

set slacks [open $out.slacks w]
foreach {name side direction ports} [list \
  input_setup max -from [all_inputs] \
  input_hold min -from [all_inputs] \
  output_setup max -to [all_outputs] \
  output_hold min -to [all_outputs]] {
  set slack [port_slack $side $direction $ports]
  puts $slacks "$name $slack"
  puts "handoff sdc: $name slack $slack"
}
close $slacks

# Clock arrival in seconds at a register clock pin, one side
proc clock_arrival {clock pin_name side} {
  set pin [get_pins $pin_name]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL" || ![string match "* $clock ^ (clock prop)*" [$path tag]]} {
    error "handoff sdc: no propagated $clock arrival at $pin_name"
  }
  $path arrival
}

# Write the constraints as read
set raw $out.raw
write_sdc $raw
set source [open $raw]
set text [read $source]
close $source
set text [string map [list "\\\n" ""] $text]

# Resolve each reference pin to a number
# Input delays add the reference register's arrival, late for setup and early for
# hold, and output delays take off its arrival, early for setup and late for hold,
# as the timer does with the pin.
set body {}
set references {}
set resolved 0
set pattern {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$}
foreach line [split $text \n] {
  if {![regexp $pattern $line -> command kind value options pin ports]} {
    lappend body $line
    continue
  }
  if {[string match "*-clock_fall*" $options] || ![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock]} {
    error "handoff sdc: cannot resolve $line"
  }
  if {![dict exists $references $clock]} {
    dict set references $clock [list $pin [clock_arrival $clock $pin min] [clock_arrival $clock $pin max]]
  } elseif {[lindex [dict get $references $clock] 0] ne $pin} {
    error "handoff sdc: $clock has two reference pins"
  }
  lassign [dict get $references $clock] -> early late
  set sides {}
  foreach side {-min -max} {
    if {[regexp "(^| )${side}( |\$)" $options]} {
      lappend sides $side
    }
  }
  if {[llength $sides] == 1} {
    set lines [list $sides $options]
  } else {
    set lines {}
    foreach side {-min -max} {
      lappend lines $side [regsub {(-clock \[get_clocks \{\S+\}\])} $options "\\1 $side"]
    }
  }
  foreach {side line_options} $lines {
    if {$kind eq "input"} {
      set shift [expr {$side eq "-max" ? $late : $early}]
    } else {
      set shift [expr {$side eq "-max" ? -$early : -$late}]
    }
    lappend body [format "%s %.4f %s %s" $command [expr {$value + $shift / $time_scale}] $line_options $ports]
    incr resolved
  }
}

# Write the resolved file and the arrivals it rests on
set means {}
foreach clock [dict keys $references] {
  dict set means $clock [expr {[mean_clock_arrival $clock] * $time_scale}]
}
set handle [open $out w]
puts $handle "# $design constraints, mode $mode, corner $corner, from the final layout"
puts $handle "# Port delays count from the clock edge at the clock ports. Each clock's arrival at"
puts $handle "# its reference register is added to the input delays and taken from the output delays."
dict for {clock reference} $references {
  lassign $reference pin early late
  puts $handle [format "# %s reference %s early %.1f ps late %.1f ps, register mean %.1f ps" \
    $clock $pin [expr {$early * 1e12}] [expr {$late * 1e12}] [expr {[dict get $means $clock] * 1e12}]]
}
puts $handle "set_units $units"
puts $handle [join $body \n]
close $handle
file delete $raw

set arrivals [open $out.arrivals w]
dict for {clock reference} $references {
  lassign $reference pin early late
  puts $arrivals [format "%s,%s,%s,%s,%s,%.1f,%.1f,%.1f" $design $mode $corner $clock $pin \
    [expr {$early * 1e12}] [expr {$late * 1e12}] [expr {[dict get $means $clock] * 1e12}]]
}
close $arrivals
puts "handoff sdc: $resolved port delays resolved for [dict size $references] clocks, written to $out"

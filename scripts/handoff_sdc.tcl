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

# Clock arrival in seconds at a clock pin, one side
proc clock_path {clock pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL" || ![string match "* $clock ^ (clock prop)*" [$path tag]]} {
    return ""
  }
  return $path
}

proc clock_arrival {clock pin_name side} {
  set path [clock_path $clock [get_pins $pin_name] $side]
  if {$path eq ""} {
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

# Find each clock's reference pin and the output ports that it serves
set pattern {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$}
set references {}
set outputs {}
foreach line [split $text \n] {
  if {![regexp $pattern $line -> command kind value options pin ports]} {
    continue
  }
  if {[string match "*-clock_fall*" $options] || ![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock]
      || ![regexp {^\[get_ports \{?([^\{\}]*?)\}?\]$} $ports -> port]} {
    error "handoff sdc: cannot resolve $line"
  }
  if {![dict exists $references $clock]} {
    dict set references $clock [list $pin [clock_arrival $clock $pin min] [clock_arrival $clock $pin max]]
  } elseif {[lindex [dict get $references $clock] 0] ne $pin} {
    error "handoff sdc: $clock has two reference pins"
  }
  if {$kind eq "output"} {
    dict set outputs $port $clock
  }
}

# Sort the outputs into their groups
set groups {}
dict for {port clock} $outputs {
  set found ""
  foreach {name patterns} $::env(HANDOFF_OUTPUT_GROUPS) {
    foreach match $patterns {
      if {$found eq "" && [string match $match $port]} {
        set found $name
      }
    }
  }
  if {$found eq ""} {
    error "handoff sdc: output $port is in no group of HANDOFF_OUTPUT_GROUPS"
  }
  dict lappend groups "$found $clock" $port
}

# Reconvergence credit of each group
# The timer takes the early-late spread of the clock path that a port's register
# shares with the reference register off an output check. A number in the file
# can only carry the smallest such spread over the group's registers, so each
# group gets that, rounded down to 0.1 ps.
set credit_on [expr {![info exists ::env(HANDOFF_CREDIT)] || $::env(HANDOFF_CREDIT)}]
set paths {}
set spreads {}
set credits {}
dict for {key ports} $groups {
  lassign $key name clock
  set reference [lindex [dict get $references $clock] 0]
  set reference_pins [lreverse [[clock_path $clock [get_pins $reference] max] pins]]
  set credit ""
  set common_at ""
  set launches {}
  foreach port $ports {
    foreach launch [get_fanin -to [get_ports $port] -startpoints_only -flat] {
      set launch_name [get_full_name $launch]
      if {[dict exists $launches $launch_name]} {
        continue
      }
      dict set launches $launch_name 1

      # Walk the launch clock path to the last pin it shares with the reference's
      if {![dict exists $paths $launch_name]} {
        set path [expr {[$launch is_top_level_port] ? "" : [clock_path $clock $launch max]}]
        dict set paths $launch_name [expr {$path eq "" ? {} : [lreverse [$path pins]]}]
      }
      set common ""
      foreach launch_pin [dict get $paths $launch_name] reference_pin $reference_pins {
        if {$launch_pin ne $reference_pin} {
          break
        }
        set common $launch_pin
      }

      # Take the spread at that pin, or none where nothing is shared
      set spread 0.0
      set common_name "none"
      if {$common ne ""} {
        set common_name [get_full_name $common]
        if {![dict exists $spreads $common_name]} {
          set early [clock_path $clock $common min]
          set late [clock_path $clock $common max]
          dict set spreads $common_name [expr {$early eq "" || $late eq "" ? 0.0 : [$late arrival] - [$early arrival]}]
        }
        set spread [dict get $spreads $common_name]
      }
      if {$credit eq "" || $spread < $credit} {
        set credit $spread
        set common_at $common_name
      }
    }
  }
  set credit_ps [expr {$credit_on && $credit ne "" ? floor(max($credit, 0.0) * 1e13) / 10.0 : 0.0}]
  dict set credits $key [list $credit_ps $common_at [llength $ports] [dict size $launches]]
  foreach port $ports {
    dict set outputs $port [list $clock $credit_ps]
  }
  puts [format "handoff sdc: outputs %s on %s, %d ports from %d launch pins, credit %.1f ps at %s" \
    $name $clock [llength $ports] [dict size $launches] $credit_ps $common_at]
}

# Keep the worst port slacks in ps for the read-back, of all ports and of each group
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
dict for {key ports} $groups {
  lassign $key group clock
  foreach {name side} {output_setup max output_hold min} {
    set slack [port_slack $side -to [get_ports $ports]]
    puts $slacks "$name/$group/$clock $slack"
  }
}
close $slacks

# Resolve each reference pin to a number
# Input delays add the reference register's arrival, late for setup and early for
# hold, and output delays take off its arrival, early for setup and late for hold,
# as the timer does with the pin. Output delays then give back their group's credit.
set body {}
set resolved 0
foreach line [split $text \n] {
  if {![regexp $pattern $line -> command kind value options pin ports]} {
    lappend body $line
    continue
  }
  regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock
  regexp {^\[get_ports \{?([^\{\}]*?)\}?\]$} $ports -> port
  lassign [dict get $references $clock] -> early late
  set credit [expr {$kind eq "output" ? [lindex [dict get $outputs $port] 1] * 1e-12 : 0.0}]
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
      set shift [expr {$side eq "-max" ? -$early - $credit : -$late + $credit}]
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
puts $handle "# Output delays give back their group's reconvergence credit, the early-late spread of the"
puts $handle "# clock path that every register of the group shares with the reference register."
foreach {group patterns} $::env(HANDOFF_OUTPUT_GROUPS) {
  dict for {key credit} $credits {
    lassign $key name clock
    if {$name ne $group} {
      continue
    }
    lassign $credit credit_ps common_at port_count launch_count
    puts $handle [format "# output group %s on %s (%s): %d ports, %d launch pins, credit %.1f ps at %s" \
      $group $clock [join $patterns] $port_count $launch_count $credit_ps $common_at]
  }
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

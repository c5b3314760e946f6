# Read a hand-off SDC back in a fresh session

set sdc $::env(READBACK_SDC)
set spef $::env(READBACK_SPEF)
set failures {}

# Load the hand-off netlist with one corner
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_TOP)
read_spef $spef

# Read the file alone
puts "readback: reading $sdc"
read_sdc $sdc
puts "readback: read"
if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
  lappend failures "the file loaded the sign-off helper"
}
read_spef $spef

# Compare the constraints as read with the file
proc commands {path} {
  set handle [open $path]
  set text [string map [list "\\\n" ""] [read $handle]]
  close $handle
  set found {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#" || [regexp {^(set_units|current_design)\M} $line]} {
      continue
    }
    lappend found [regsub -all {\s+} $line " "]
  }
  lsort $found
}

set again [file rootname $sdc].readback.sdc
write_sdc $again
set expected [commands $sdc]
set read [commands $again]
file delete $again
set missing 0
set extra 0
foreach line $expected {
  if {[lsearch -sorted $read $line] < 0} {
    if {[incr missing] <= 5} {
      puts "readback: not taken: $line"
    }
  }
}
foreach line $read {
  if {[lsearch -sorted $expected $line] < 0} {
    if {[incr extra] <= 5} {
      puts "readback: not in the file: $line"
    }
  }
}
puts "readback: [llength $expected] commands in the file, $missing not taken, $extra more as read"
if {$missing || $extra} {
  lappend failures "$missing commands not taken and $extra changed"
}

# Sort the outputs into the groups that the header gives credits for
set handle [open $sdc]
set text [string map [list "\\\n" ""] [read $handle]]
close $handle
set groups {}
set outputs {}
foreach line [split $text \n] {
  if {[regexp {^# output group (\S+) on (\S+) \(([^)]*)\): .*credit (-?[\d.]+) ps} $line -> group clock patterns credit]} {
    dict set groups "$group $clock" [list $patterns $credit]
  } elseif {[regexp {^set_output_delay \S+ -clock \[get_clocks \{(\S+)\}\] .*\[get_ports \{?([^\{\}]*?)\}?\]$} $line -> clock port]} {
    dict set outputs $port $clock
  }
}
set grouped {}
set loose {}
dict for {port clock} $outputs {
  set found ""
  dict for {key group} $groups {
    foreach match [lindex $group 0] {
      if {$found eq "" && [lindex $key 1] eq $clock && [string match $match $port]} {
        set found $key
      }
    }
  }
  if {$found eq ""} {
    lappend loose $port
  } else {
    dict lappend grouped $found $port
  }
}
puts "readback: [dict size $outputs] outputs in [dict size $grouped] groups, [llength $loose] in none"
if {[llength $loose]} {
  lappend failures "[llength $loose] outputs have no group and credit in the header, such as [lindex $loose 0]"
}

# Time the ports in ps against the sign-off constraints
# The file carries only the smallest reconvergence credit of each output group, so
# it may read tighter than sign-off, never looser, and never below zero where
# sign-off reads positive.
proc port_slack {side direction ports} {
  set paths [find_timing_paths -path_delay $side $direction $ports]
  if {![llength $paths]} {
    return ""
  }
  format %.4f [expr {[get_property [lindex $paths 0] slack] * [sta::unit_scale time] * 1e12}]
}

proc compare {name slack before} {
  set found {}
  if {$slack > $before + 0.5} {
    lappend found "$name slack looser than with the sign-off constraints"
  }
  if {$slack < 0 && $before > 0} {
    lappend found "$name slack below zero where the sign-off constraints read it positive"
  }
  return $found
}

if {[info exists ::env(READBACK_SLACKS)]} {
  set handle [open $::env(READBACK_SLACKS)]
  set original [read $handle]
  close $handle

  # Each output group, with and without its credit
  set uncredited {}
  foreach {name side} {output_setup max output_hold min} {
    dict for {key ports} $grouped {
      lassign $key group clock
      set credit [lindex [dict get $groups $key] 1]
      set slack [port_slack $side -to [get_ports $ports]]
      set label "$name/$group/$clock"
      if {$slack eq "" || ![dict exists $original $label] || [dict get $original $label] eq ""} {
        if {$slack ne "" || ([dict exists $original $label] && [dict get $original $label] ne "")} {
          lappend failures "$label timed in one reading only"
        }
        continue
      }
      set before [dict get $original $label]
      set without [expr {$slack - $credit}]
      if {![dict exists $uncredited $name] || $without < [dict get $uncredited $name]} {
        dict set uncredited $name $without
      }
      puts [format "readback: %s of %s on %s slack %.1f ps, credit %.1f ps, %.1f ps without it, %.1f ps with the sign-off constraints" \
        $name $group $clock $slack $credit $without $before]
      lappend failures {*}[compare $label $slack $before]
    }
  }

  # Every port of each kind
  foreach {name side direction ports} [list \
    input_setup max -from [all_inputs] \
    input_hold min -from [all_inputs] \
    output_setup max -to [all_outputs] \
    output_hold min -to [all_outputs]] {
    set slack [port_slack $side $direction $ports]
    set before [dict get $original $name]
    if {$slack eq "" || $before eq ""} {
      if {$slack ne $before} {
        lappend failures "$name timed in one reading only"
      }
      continue
    }
    set without [expr {[dict exists $uncredited $name] ? min($slack, [dict get $uncredited $name]) : $slack}]
    puts [format "readback: %s slack %.1f ps, %.1f ps with the sign-off constraints, %.1f ps without the credit" \
      $name $slack $before $without]
    lappend failures {*}[compare $name $slack $before]
  }
}

# Report
foreach failure $failures {
  puts "readback: $failure"
}
if {[llength $failures]} {
  puts "FAIL readback: $sdc"
  exit 1
}
puts "PASS readback: $sdc"

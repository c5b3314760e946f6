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

# Time the ports in ps against the sign-off constraints
# The resolved file loses the clock reconvergence credit between the reference
# register and each port's own register, so it may be tighter, never looser.
if {[info exists ::env(READBACK_SLACKS)]} {
  set handle [open $::env(READBACK_SLACKS)]
  set original [read $handle]
  close $handle
  foreach {name side direction ports} [list \
    input_setup max -from [all_inputs] \
    input_hold min -from [all_inputs] \
    output_setup max -to [all_outputs] \
    output_hold min -to [all_outputs]] {
    set paths [find_timing_paths -path_delay $side $direction $ports]
    set slack [expr {[llength $paths] ? [format %.4f [expr {[get_property [lindex $paths 0] slack] * [sta::unit_scale time] * 1e12}]] : ""}]
    set before [dict get $original $name]
    if {$slack eq "" || $before eq ""} {
      if {$slack ne $before} {
        lappend failures "$name timed in one reading only"
      }
      continue
    }
    puts [format "readback: %s slack %.1f ps, %.1f ps with the sign-off constraints" $name $slack $before]
    if {$slack > $before + 0.5} {
      lappend failures "$name slack looser than with the sign-off constraints"
    }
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

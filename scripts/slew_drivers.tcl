# Drivers of nets whose slew comes near the limit, read with the open timer
#
# The layout tool reads slew on long, heavily loaded nets lower than the
# sign-off timer does: on partition trial 5's scan enable net it read 154 ps
# at a clock gate's SE pin where sign-off, and this timer on the same SPEF,
# read 343 ps (limit 320 ps). The layout's own repair therefore leaves such
# nets alone. This script times a netlist and its SPEF at one corner and
# lists the driver of every net with a pin at or above SLEW_SHARE of
# SLEW_LIMIT, for the ECO stage to size up. It runs in OpenSTA.
#
# Environment: SLEW_LIBS, SLEW_NETLIST, SLEW_TOP, SLEW_SPEF, SLEW_SDC,
# SLEW_LIMIT (ps), SLEW_SHARE, SLEW_OUT.

foreach name {SLEW_LIBS SLEW_NETLIST SLEW_TOP SLEW_SPEF SLEW_SDC SLEW_LIMIT SLEW_SHARE SLEW_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "slew_drivers: FAIL $name is not set"
    exit 1
  }
}
foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLEW_NETLIST)
link_design $::env(SLEW_TOP)
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(SLEW_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set threshold [expr {$::env(SLEW_SHARE) * $::env(SLEW_LIMIT)}]
set worst [dict create]
set pins 0
foreach pin [get_pins -hierarchical *] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < $threshold} {
    continue
  }
  incr pins
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set key "[get_full_name $cell] [get_property $cell ref_name]"
    if {![dict exists $worst $key] || [dict get $worst $key] < $slew} {
      dict set worst $key $slew
    }
  }
}
set file [open $::env(SLEW_OUT) w]
dict for {key slew} $worst {
  puts $file [format "%s %.1f" $key $slew]
}
close $file
set most 0.0
dict for {key slew} $worst {
  set most [expr {max($most, $slew)}]
}
puts [format "slew_drivers: %d pins at or above %.1f ps, %d drivers, worst %.1f ps" $pins $threshold [dict size $worst] $most]

# Slack of the paths through the ECO's nets

foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(PATHS_DB)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PATHS_SPEF)

# Report the worst setup and hold through every net and pin of the change
set points {}
if {[info exists ::env(PATHS_NETS)] && $::env(PATHS_NETS) ne ""} {
  set points [get_nets $::env(PATHS_NETS)]
  if {[llength $points] == 0} {
    error "eco paths: no net matches $::env(PATHS_NETS)"
  }
}
if {[info exists ::env(PATHS_LIST)]} {
  set file [open $::env(PATHS_LIST)]
  foreach line [split [read $file] "\n"] {
    lassign $line kind name
    if {$kind eq "net"} {
      lappend points [get_nets -quiet $name]
    } elseif {$kind eq "pin"} {
      lappend points [get_pins -quiet $name]
    } else {
      continue
    }
    if {[lindex $points end] eq ""} {
      error "eco paths: no $kind $name"
    }
  }
  close $file
}
if {[llength $points] == 0} {
  error "eco paths: nothing to time"
}
foreach side {max min} {
  foreach point $points {
    set path [lindex [find_timing_paths -path_delay $side -through $point] 0]
    if {$path eq ""} {
      puts [format "eco paths: %s %s %s unconstrained" $::env(PATHS_CORNER) [expr {$side eq "max" ? "setup" : "hold"}] \
        [get_full_name $point]]
      continue
    }
    puts [format "eco paths: %s %s %s slack %.1f ps, to %s" $::env(PATHS_CORNER) [expr {$side eq "max" ? "setup" : "hold"}] \
      [get_full_name $point] [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}

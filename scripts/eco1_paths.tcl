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

# Report the worst setup and hold through every net of the change
set nets [get_nets $::env(PATHS_NETS)]
if {[llength $nets] == 0} {
  error "eco paths: no net matches $::env(PATHS_NETS)"
}
foreach side {max min} {
  set worst ""
  foreach net $nets {
    set path [lindex [find_timing_paths -path_delay $side -through $net] 0]
    if {$path eq ""} {
      continue
    }
    puts [format "eco paths: %s %s %s slack %.1f ps, to %s" $::env(PATHS_CORNER) [expr {$side eq "max" ? "setup" : "hold"}] \
      [get_full_name $net] [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}

# Worst slack of every timing endpoint

foreach lib $::env(ENDS_LIBS) {
  read_liberty $lib
}
read_db $::env(ENDS_DB)
source [file join $::env(PLATFORM_DIR) setRC.tcl]
set ::clock_tree_built 1
read_sdc $::env(ENDS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ENDS_SPEF)

# Write each endpoint's setup or hold slack, one line each
set side [expr {$::env(ENDS_CHECK) eq "setup" ? "max" : "min"}]
set report $::env(ENDS_OUT).rpt
report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format end > $report
set count 0
set in [open $report]
set out [open $::env(ENDS_OUT) w]
while {[gets $in line] >= 0} {
  if {[regexp {^(\S+)\s+(?:\([^)]*\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> end required arrival slack]} {
    puts $out "$end\t$slack"
    incr count
  }
}
close $in
close $out
puts "endpoints: $count $::env(ENDS_CHECK) endpoints written to $::env(ENDS_OUT)"

# List the endpoints that the ECO's nets and pins reach
if {[info exists ::env(ENDS_POINTS)] && $::env(ENDS_POINTS) ne ""} {
  set sources {}
  set file [open $::env(ENDS_POINTS)]
  foreach line [split [read $file] "\n"] {
    lassign $line kind name
    if {$kind eq "net"} {
      set net [get_nets -quiet $name]
      if {$net eq ""} {
        error "endpoints: no net $name"
      }
      set sources [concat $sources [get_pins -of_objects $net -filter "direction == input"]]
    } elseif {$kind eq "pin"} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "endpoints: no pin $name"
      }
      lappend sources $pin
    }
  }
  close $file
  set reached {}
  foreach pin $sources {
    foreach end [get_fanout -from $pin -endpoints_only] {
      dict set reached [get_full_name $end] 1
    }
  }
  set out [open $::env(ENDS_OUT).new w]
  puts $out [join [dict keys $reached] "\n"]
  close $out
  puts "endpoints: [dict size $reached] endpoints on the ECO's new paths written to $::env(ENDS_OUT).new"
}
if {$count == 0} {
  error "endpoints: no endpoint read from $report"
}

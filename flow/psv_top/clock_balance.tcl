# psv_top clock balance of the 1p1 plan
# Sourced by the tree's stage, which balances on the placed wires, and by
# global route, which adds the stages that its wires show to be missing.

# Read the clock's mean delay inside the partition from its slow view: the
# middle of the first entries of the clock pin's shortest and longest clock
# tree paths
proc warp_clock_latency {} {
  foreach lib $::env(PSV_WARP_LIBS) {
    set file [open $lib]
    set text [read $file]
    close $file
    set pattern {%s_clock_tree_path\s*;\s*cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"\s*([0-9.eE+-]+)}
    if {[regexp [format $pattern min] $text -> shortest] && [regexp [format $pattern max] $text -> longest]} {
      return [expr {($shortest + $longest) / 2.0}]
    }
  }
  error "clock tree: no clock tree path in the partition's view $::env(PSV_WARP_LIBS)"
}

# Bring every partition pin to the latest one's arrival at SS
# A pin that leads gets as many delay buffers in front of it as its lead
# holds stage delays, rounded to the nearest, less short_stages.
proc balance_partition_pins {stage_delay short_stages} {
  set block [ord::get_db_block]
  set arrivals [clock_arrivals slow]
  set lates [lmap index {0 1 2 3 4 5 6 7} {lindex [dict get $arrivals u_warp$index] 1}]
  set latest [tcl::mathfunc::max {*}$lates]
  foreach index {0 1 2 3 4 5 6 7} late $lates {
    set stages [expr {max(0, int(round(($latest - $late) / $stage_delay)) - $short_stages)}]
    set pin [[$block findInst u_warp$index] findITerm clk]
    unset_dont_touch [get_nets -of_objects [get_pins u_warp$index/clk]]
    for {set stage 0} {$stage < $stages} {incr stage} {
      tree_drive [list $pin] $::tree_delay_master [tree_iterm_point $pin] clock_balance
    }
    puts [format "clock tree: u_warp%d pin at %.1f ps, %.1f ps before the latest, %d delay stages" $index $late \
      [expr {$latest - $late}] $stages]
  }
  global_connect
  legalize_in_hub
  estimate_clock_wires
  report_clock_arrivals
  set ::tree_nets [concat $::tree_nets [lmap index {0 1 2 3 4 5 6 7} {get_full_name [get_nets -of_objects [get_pins u_warp$index/clk]]}]]
}

# Hold the hub's registers no earlier than the partitions' registers
# The partition's view gives the clock's delay inside it. Delay buffers go
# in front of the hub's root until its registers' mean arrival at SS is at
# least the latest pin's arrival plus that delay, less short_stages.
proc balance_hub {stage_delay short_stages} {
  set block [ord::get_db_block]
  set root ""
  foreach inst [$block getInsts] {
    if {[regexp {^clock_hub[0-9]+$} [$inst getName]]} {
      set root $inst
    }
  }
  if {$root eq ""} {
    error "clock tree: no hub root"
  }
  set root_input [lindex [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  set arrivals [clock_arrivals slow]
  set latest [tcl::mathfunc::max {*}[lmap index {0 1 2 3 4 5 6 7} {lindex [dict get $arrivals u_warp$index] 1}]]
  set inside [warp_clock_latency]
  set hub_mean [lindex [dict get $arrivals hub] 2]
  set stages [expr {max(0, int(ceil(($latest + $inside - $hub_mean) / $stage_delay)) - $short_stages)}]
  unset_dont_touch [get_nets [string map {\[ \\[ \] \\]} [[$root_input getNet] getName]]]
  unset_dont_touch [get_cells [$root getName]]
  for {set stage 0} {$stage < $stages} {incr stage} {
    tree_drive [list $root_input] $::tree_delay_master [tree_iterm_point $root_input] clock_hub_delay
  }
  global_connect
  legalize_in_hub
  estimate_clock_wires
  set_dont_touch [get_cells [$root getName]]
  set hub_mean [lindex [dict get [clock_arrivals slow] hub] 2]
  puts [format "clock tree: hub registers at %.1f ps mean, partition registers at %.1f + %.1f ps, %d delay stages" \
    $hub_mean $latest $inside $stages]
}

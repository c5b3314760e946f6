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

# The hub quarter that clocks a register's clock pin: walk up the drivers of
# its clock nets to the first cell named clock_quarter, or give "" for a pin
# that no quarter drives. Nets already walked are remembered.
proc hub_quarter_of {iterm cache_name} {
  upvar $cache_name cache
  set seen {}
  set quarter ""
  for {set depth 0} {$depth < 24} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set name [$net getName]
    if {[dict exists $cache $name]} {
      set quarter [dict get $cache $name]
      break
    }
    lappend seen $name
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {^clock_quarter[0-9]+$} [$inst getName]]} {
      set quarter [$inst getName]
      break
    }
    if {[regexp {^clock_(hub|junction|trunk)[0-9]+$} [$inst getName]]} {
      break
    }
    set iterm ""
    foreach candidate [$inst getITerms] {
      if {[[$candidate getMTerm] getName] in {A CLK}} {
        set iterm $candidate
      }
    }
    if {$iterm eq ""} {
      break
    }
  }
  foreach name $seen {
    dict set cache $name $quarter
  }
  return $quarter
}

# The delay stages standing in front of a cell's input, nearest first
proc quarter_delay_chain {input} {
  set chain {}
  set iterm $input
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || ![regexp {^clock_quarter_delay[0-9]+$} [[$driver getInst] getName]]} {
      break
    }
    set inst [$driver getInst]
    lappend chain [$inst getName]
    set iterm [lindex [lmap candidate [$inst getITerms] {expr {[$candidate isInputSignal] ? $candidate : [continue]}}] 0]
  }
  return $chain
}

# Bring every hub quarter's registers to one mean at SS
# The quarters stand at different distances from the hub's root along the
# strip, through none, one or two repeaters: in top trial 6 their registers'
# means on the extracted wires were 370, 420, 515 and 560 ps. A quarter that
# leads gets as many delay buffers in front of it as its lead holds stage
# delays, rounded to the nearest, less short_stages. The mean aimed at is the
# latest quarter's. Where removal is allowed, a quarter may also lose delay
# stages that an earlier balance put in front of it, and the mean aimed at is
# the latest that every quarter can reach: global routes had the strip's west
# run 155 ps slower than its extracted wires, and the stages added for that
# made the other three quarters 150 ps late.
proc balance_quarters {stage_delay short_stages {allow_removal 0}} {
  set block [ord::get_db_block]
  set cache [dict create]
  set sums [dict create]
  set counts [dict create]
  foreach pin [all_registers -clock_pins -rise_clock core_clk -edge_triggered] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set quarter [hub_quarter_of [$block findITerm [get_full_name $pin]] cache]
    if {$quarter eq ""} {
      continue
    }
    with_output_to_variable text {report_arrival -scene slow -digits 1 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "clock tree: no arrival at [get_full_name $pin]"
    }
    dict incr counts $quarter
    dict set sums $quarter [expr {[expr {[dict exists $sums $quarter] ? [dict get $sums $quarter] : 0.0}] + $late}]
  }
  if {[dict size $counts] == 0} {
    error "clock tree: no register under a hub quarter"
  }
  set means [dict create]
  dict for {quarter count} $counts {
    dict set means $quarter [expr {[dict get $sums $quarter] / $count}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set chains [dict create]
  dict for {quarter mean} $means {
    set inst [$block findInst $quarter]
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    dict set chains $quarter [expr {$allow_removal ? [quarter_delay_chain $input] : {}}]
  }
  if {$allow_removal} {
    set latest [tcl::mathfunc::max {*}[lmap {quarter mean} $means {
      expr {$mean - [llength [dict get $chains $quarter]] * $stage_delay}}]]
  }
  set removed {}
  dict for {quarter mean} $means {
    set stages [expr {int(round(($latest - $mean) / $stage_delay))}]
    if {$stages > 0} {
      set stages [expr {max(0, $stages - $short_stages)}]
    } else {
      lappend removed {*}[lrange [dict get $chains $quarter] 0 [expr {-$stages - 1}]]
    }
    set inst [$block findInst $quarter]
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    unset_dont_touch [get_nets [string map {\[ \\[ \] \\]} [[$input getNet] getName]]]
    unset_dont_touch [get_cells $quarter]
    for {set stage 0} {$stage < $stages} {incr stage} {
      tree_drive [list $input] $::tree_delay_master [tree_iterm_point $input] clock_quarter_delay
    }
    set_dont_touch [get_cells $quarter]
    puts [format "clock tree: %s, %d registers at %.1f ps mean, %.1f ps before the aim, %d delay stages" \
      $quarter [dict get $counts $quarter] $mean [expr {$latest - $mean}] $stages]
  }
  if {[llength $removed]} {
    foreach name $removed {
      set inst [$block findInst $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
          unset_dont_touch [get_nets [string map {\[ \\[ \] \\]} [[$iterm getNet] getName]]]
        }
      }
      unset_dont_touch [get_cells $name]
    }
    remove_buffers [get_cells $removed]
    puts "clock tree: [llength $removed] quarter delay stages taken out"
    foreach quarter [dict keys $means] {
      set inst [$block findInst $quarter]
      set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
      set_dont_touch [get_nets [string map {\[ \\[ \] \\]} [[$input getNet] getName]]]
    }
  }
  global_connect
  legalize_in_hub
  estimate_clock_wires
}

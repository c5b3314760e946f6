# psv_warp floorplan

source [file join [file dirname [file normalize [info script]]] setup.tcl]
source [file join $flow_dir .. common scan_swap.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap in the scan flops first, so that the core is sized on their area
scan_swap_flops $scan_enable
scan_enable_clock_gates $scan_enable $clock_gate_master $clock_gate_test_pin

# Sum the cell and macro areas
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    if {![string match $macro_master [$master getName]]} {
      error "floorplan: unexpected block [$inst getName] ([$master getName])"
    }
    lappend macros [$inst getName]
    set macro_area [expr {$macro_area + $area}]
    set macro_width [expr {double([$master getWidth]) / $dbu}]
    set macro_height [expr {double([$master getHeight]) / $dbu}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != 8} {
  error "floorplan: [llength $macros] macros, the floorplan holds 8"
}

# Derive the core width from the macro row. Each pair is a mirrored macro, the
# pin channel and an upright macro, and every macro origin sits on a grid that
# is a whole number of sites and of M3 and M5 tracks.
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site_name] ne "NULL"} {
    set site [$lib findSite $site_name]
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set macro_pitch [expr {ceil($macro_width / $macro_grid - 1e-6) * $macro_grid}]
set pair_pitch [expr {2 * $macro_pitch + $pin_channel}]
set pairs [expr {[llength $macros] / 2}]
set core_width [expr {$pairs * $pair_pitch}]

# Derive the core height for the target utilization, counting cells, taps and
# macros. tapcell puts two endcaps on every row segment and a tap every
# 2 x tap_distance along a row (checkerboard), and rows beside the macros keep
# only their pin-channel segments.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL)]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set macro_rows [expr {int(ceil(($macro_height + $macro_halo) / $row_height))}]
set channel_row [expr {$pin_channel + $macro_pitch - $macro_width - 2 * $macro_halo}]
set macro_row_taps [expr {$pairs * (2 + int($channel_row / (2 * $tap_distance)))}]
set row_taps [expr {2 + int($core_width / (2 * $tap_distance))}]
# The routed database holds more cells than the scan netlist: the clock tree,
# repair and hold buffers add the growth measured on the last routed run.
set routed_area [expr {$cell_area * (1.0 + $routed_growth)}]
set core_rows [expr {int(ceil(($routed_area + $macro_area + $tap_area * $macro_rows * ($macro_row_taps - $row_taps)) / ($utilization * $core_width * $row_height - $tap_area * $row_taps)))}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + $south_margin + $core_margin}]
puts [format "floorplan: cells %.1f um2 (%.1f um2 routed), macros %.1f um2, core %.3f x %.3f um (%d rows), die %.3f x %.3f um" \
  $cell_area $routed_area $macro_area $core_width $core_height $core_rows $die_width $die_height]

# Create the outline, rows and tracks
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $south_margin [expr {$core_margin + $core_width}] [expr {$south_margin + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]

# Place the macros as four facing pairs along the south edge. Sorted by name,
# macros 2p and 2p+1 are the two macros of bank p, so each pin channel serves
# one bank. The left macro of a pair is mirrored so that its pins face right.
for {set pair 0} {$pair < $pairs} {incr pair} {
  set x [expr {$core_margin + $pair * $pair_pitch}]
  place_macro -macro_name [lindex $macros [expr {2 * $pair}]] -location [list $x $south_margin] -orientation MY
  place_macro -macro_name [lindex $macros [expr {2 * $pair + 1}]] \
    -location [list [expr {$x + $macro_pitch + $pin_channel}] $south_margin] -orientation R0

  # Thin out the cells in the pin channel, which the macro pins' escapes need.
  # The blockage stops short of the row ends, so that no endcap lies under it.
  set channel_left [expr {$x + $macro_width + $macro_halo + $tap_clearance}]
  set channel_right [expr {$x + $macro_pitch + $pin_channel - $macro_halo - $tap_clearance}]
  create_blockage -max_density $channel_density \
    -region [list $channel_left $south_margin $channel_right [expr {$south_margin + $macro_height}]]
}

# Cut rows around the macros and insert taps
tapcell -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid
source [file join $flow_dir pdn.tcl]

# Place the pins by interface along the hub edge, each group in a share of the
# edge that follows its pin count, in the order of its patterns and bits
set signals {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend signals [$bterm getName]
  }
}
set grouped {}
set groups {}
foreach {group patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary [lsearch -all -inline -glob $signals $pattern]] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  if {[llength $names] == 0} {
    error "floorplan: pin group $group matches no port"
  }
  lappend groups $group $names
  lappend grouped {*}$names
}
foreach name $signals {
  if {[lsearch -exact $grouped $name] < 0} {
    error "floorplan: port $name is in no pin group"
  }
}
if {[llength $grouped] != [llength $signals]} {
  error "floorplan: a port is in more than one pin group"
}
set edge_length [expr {$die_width - 2 * $core_margin}]
set start $core_margin
foreach {group names} $groups {
  set length [expr {$edge_length * [llength $names] / [llength $grouped]}]
  set_io_pin_constraint -region [format "%s:%.3f-%.3f" $pin_edge $start [expr {$start + $length}]] -pin_names $names -group -order
  puts [format "floorplan: pins %-8s %4d from %.1f to %.1f um" $group [llength $names] $start [expr {$start + $length}]]
  set start [expr {$start + $length}]
}
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver -min_distance $pin_spacing

# Report and save the stage
report_design_area
write_db [file join $build_dir floorplan.odb]
write_def [file join $build_dir floorplan.def]

# psv_top pin placement

set pin_depth 0.3
set pin_step 0.192
set track_offset {M4 0.012 M5 0.012 M6 0.016 M7 0.016}
set track_pitch {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set layer_width {M4 0.024 M5 0.024 M6 0.032 M7 0.032}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    if {$matched eq ""} {
      error "psv_top: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc on_track {layer value} {
  global track_offset track_pitch
  set offset [dict get $track_offset $layer]
  set pitch [dict get $track_pitch $layer]
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Place a row of pins along one edge, two layers alternating
# The edge runs along x (side south or north) or y (side east or west) at
# the coordinate fixed; the pins go inward from it, set back by inset.
proc pin_row {names side fixed start layers {inset 0.0} {step 0.0}} {
  global pin_depth pin_step layer_width
  if {$step == 0.0} {
    set step $pin_step
  }
  set fixed [expr {$side in {south west} ? $fixed + $inset : $fixed - $inset}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    set along [on_track $layer [expr {$start + $index * $step / 2}]]
    set width [dict get $layer_width $layer]
    switch $side {
      south { set location [list $along [expr {$fixed + $pin_depth / 2}]]; set size [list $width $pin_depth] }
      north { set location [list $along [expr {$fixed - $pin_depth / 2}]]; set size [list $width $pin_depth] }
      west { set location [list [expr {$fixed + $pin_depth / 2}] $along]; set size [list $pin_depth $width] }
      east { set location [list [expr {$fixed - $pin_depth / 2}] $along]; set size [list $pin_depth $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    incr index
  }
  return [expr {$start + $index * $step / 2}]
}

proc row_length {count} {
  global pin_step
  return [expr {$count * $pin_step / 2}]
}

# Bring the voxel link out on the west edge beside the hub strip
set vox_names [port_names {vox_valid vox_ready vox_data*}]
set hub_middle [expr {($hub_low + $hub_high) / 2}]
pin_row $vox_names west 0 [expr {$hub_middle - [row_length [llength $vox_names]] / 2}] {M4 M6}

# Find the partition pin that a port's net reaches, if any
proc partition_iterm {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        return $iterm
      }
    }
  }
  return ""
}

# Sort the scan ports into the partitions' columns and the hub's own
# Each column's partition chains leave the south edge right under the
# partitions' scan pins, which stand at the same place in every row. Taken
# to the middle of the south edge, row 2's outputs ran 480 um and missed the
# scan ports' 20% budget by 98 ps at SS.
set hub_scan {}
array set column_scan {}
array set column_pin_x {}
foreach name [port_names {scan_in* scan_out*}] {
  set iterm [partition_iterm $name]
  if {$iterm eq ""} {
    lappend hub_scan $name
    continue
  }
  lassign [$iterm getAvgXY] found x y
  regexp {u_warp(\d+)} [[$iterm getInst] getName] -> index
  set column [expr {$index % 3}]
  lappend column_scan($column) [list [um $x] $name]
  lappend column_pin_x($column) [um $x]
}

# Bring the south-edge ports in at the channel between columns 1 and 2
# Clocks and resets sit in the middle of the channel's mouth, the bus
# around them and the hub's own scan chains outside it.
set hub_scan_in [lsearch -all -inline $hub_scan scan_in*]
set hub_scan_out [lsearch -all -inline $hub_scan scan_out*]
set south_names [concat scan_en $hub_scan_in [port_names {hsel hwrite hready haddr* htrans* hsize* hburst* hprot* \
  hwdata* clk rst_n hclk hresetn hrdata* hreadyout hresp hirq}] $hub_scan_out]
set south_middle [expr {[lindex $column_x 2] - $channel / 2}]
set clock_index [lsearch $south_names clk]
set south_start [expr {$south_middle - [row_length [expr {$clock_index + 2}]]}]
set south_end [pin_row $south_names south 0 $south_start {M5 M7}]

# Bring each column's partition chains out under its scan pins
# Column 2's row starts clear of the hub's ports when they reach that far.
set scan_gap 2.0
foreach column [lsort -integer [array names column_scan]] {
  set names [lmap entry [lsort -real -index 0 $column_scan($column)] {lindex $entry 1}]
  set pin_x [lsort -real $column_pin_x($column)]
  set middle [expr {([lindex $pin_x 0] + [lindex $pin_x end]) / 2}]
  set start [expr {max($middle - [row_length [llength $names]] / 2, $edge)}]
  if {$start < $south_end + $scan_gap && $start + [row_length [llength $names]] > $south_start - $scan_gap} {
    set start [expr {$south_end + $scan_gap}]
  }
  set end [pin_row $names south 0 $start {M5 M7}]
  puts [format "psv_top: %d scan ports of column %d on the south edge from %.3f to %.3f um" \
    [llength $names] $column $start $end]
}

# Bring each feature stream in on the notch edge nearest its partition
# Distances run from the middle of the partition's hub edge. Streams of
# rows 0 and 1 in columns 0 and 1 are as near to either edge, and take the
# south edge, whose corner opens onto the channel down to the hub strip.
# The streams of an edge share its length in the order of their nearest
# points, with their pins spread up to three times the usual step. Packed at the
# corner, four streams came down the channel between u_warp4 and u_warp5
# and overfilled it on every layer. The router takes the notch as a wide
# obstruction, and pins that end on its edge break the spacing to it, so
# these pins end 0.1 um inside.
set feature_gap 2.0
set corner_gap 2.0
set notch_inset 0.1
set feature_step [expr {3 * $pin_step}]
set west_streams {}
set south_streams {}
foreach index [lsort -integer [array names slot]] {
  lassign $slot($index) column row x y orientation
  set hub_y [expr {$row == 0 ? $y + $warp_height : $y}]
  set hub_x [expr {$x + $warp_width / 2}]
  set names [port_names [list feat${index}_valid feat${index}_ready feat${index}_data*]]
  set west_target [expr {min(max($hub_y, $notch_y), $die_height)}]
  set west_distance [expr {abs($notch_x - $hub_x) + abs($west_target - $hub_y)}]
  set south_target [expr {min(max($hub_x, $notch_x), $die_width)}]
  set south_distance [expr {abs($south_target - $hub_x) + abs($notch_y - $hub_y)}]
  if {$west_distance < $south_distance} {
    lappend west_streams [list $index $west_target $west_distance $names]
  } else {
    lappend south_streams [list $index $south_target $south_distance $names]
  }
}

proc place_streams {streams edge side fixed low high layers} {
  global feature_gap corner_gap notch_inset pin_step feature_step
  set streams [lsort -real -index 2 $streams]
  set streams [lsort -real -index 1 $streams]
  set pins 0
  foreach stream $streams {
    incr pins [llength [lindex $stream 3]]
  }
  set room [expr {$high - $low - 2 * $corner_gap - ([llength $streams] - 1) * $feature_gap}]
  set step [expr {min(2.0 * $room / $pins, $feature_step)}]
  if {$step < $pin_step} {
    error "psv_top: feature streams overrun the notch's $edge edge at a pin step of $step um"
  }
  set start [expr {$low + $corner_gap}]
  foreach stream $streams {
    lassign $stream index target distance names
    set end [pin_row $names $side $fixed $start $layers $notch_inset $step]
    puts [format "psv_top: feat%d on the notch's %s edge from %.3f to %.3f um" $index $edge $start $end]
    set start [expr {$end + $feature_gap}]
  }
}

place_streams $west_streams west east $notch_x $notch_y $die_height {M4 M6}
place_streams $south_streams south north $notch_y $notch_x $die_width {M5 M7}

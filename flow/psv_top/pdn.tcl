# psv_top power grid

source [file dirname [info script]]/setup.tcl
load_stage 1_floorplan
set block [ord::get_db_block]

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the cell rails and the M8 and M9 mesh over the whole die
# The M8 straps are shifted so that one of each net runs along the middle of
# the channel between rows 1 and 2, whose rails reach M8 nowhere else. The M9
# straps are 1.9 um wide at a 6 um pitch, so that each 16 um bump covers two
# or three straps of its net, and stay under the kit's 2 um width limit with
# more than 1 um between them. Stacked vias above M5 and
# between M8 and M9 get a wider cut pitch, because the default arrays break
# the kit's cut spacing there. In the hub strip and the channels the stacks
# from M5 to M8 keep four cuts, because each full stack of 20 blocks 24 M6
# tracks where it stands, and the global router does not see it.
set stack_rows 4
set m8_width 1.9
set m8_pitch 10.8
set m9_width 1.9
set m9_pitch 6.0
set channel_y [[odb::dbDoubleProperty_find $block channel_y] getValue]
set core_bottom [um [[$block getCoreArea] yMin]]
set m8_first [expr {$channel_y - $m8_pitch / 4 - $core_bottom}]
set m8_offset [expr {$m8_first - floor($m8_first / $m8_pitch) * $m8_pitch}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset [format %.3f $m8_offset]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Find the middle of the partition's supply pins
set warp [[ord::get_db] findMaster psv_warp]
set warp_height [um [$warp getHeight]]
set pin_low $warp_height
set pin_high 0.0
foreach mterm [$warp getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "M5"} {
        set pin_low [expr {min($pin_low, [um [$box yMin]])}]
        set pin_high [expr {max($pin_high, [um [$box yMax]])}]
      }
    }
  }
}
set pin_middle [expr {($pin_low + $pin_high) / 2}]

# Join the partitions' M5 pins from M8 straps of their own
# Static IR analysis takes each partition's current into its M5 supply pins
# at their middle, and an M5 pin has 3.9 ohm/um, so a pair of M8 straps
# (0.6 um wide, 0.5 um apart, the technology LEF's spacing for long M8
# wires) runs across each partition right at that height. Their stacks take
# eight cuts, because a taller M6 pad breaks the kit's 640 nm limit on M6
# (M6.W.2, seen at sign-off with 0.8 um straps). The partition's other M8
# straps, 0.6 um wide every 5.4 um, take the rest of its current along the
# pins. Their stacks block about a tenth of M6 over the partitions. The core
# grid's straps stop 0.54 um short of the partitions' pin edge, since the
# router reaches the pins under a strap's end only with a stub into the
# partition.
set pair_width 0.6
set pair_spacing 0.5
set spread_width 0.6
foreach {orientations middle halo} [list {R0 MY} $pin_middle {0 0 0 0.54} \
    {R180 MX} [expr {$warp_height - $pin_middle}] {0 0.54 0 0}] {
  set grid partitions_[lindex $orientations 0]
  define_pdn_grid -name $grid -macro -cells psv_warp -orient $orientations -voltage_domains CORE -halo $halo
  set pair_offset [expr {$middle - ($pair_width + $pair_spacing) / 2}]
  add_pdn_stripe -grid $grid -layer M8 -width $pair_width -spacing $pair_spacing -pitch $warp_height \
    -offset [format %.3f $pair_offset] -number_of_straps 1
  set spread_offset [expr {$middle + $m8_pitch / 4 - floor(($middle + $m8_pitch / 4) / $m8_pitch) * $m8_pitch}]
  add_pdn_stripe -grid $grid -layer M8 -width $spread_width -spacing [expr {$m8_pitch / 2 - $spread_width}] \
    -pitch $m8_pitch -offset [format %.3f $spread_offset]
  add_pdn_connect -grid $grid -layers {M5 M8} -cut_pitch 0.078
  add_pdn_connect -grid $grid -layers {M8 M9} -cut_pitch 0.114
}

pdngen

# Check each supply net
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/grid_$net.rpt
}

source [file dirname [info script]]/bumps.tcl

save_stage 2_pdn

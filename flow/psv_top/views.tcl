# psv_top views for hand-off

set build $::env(PSV_TOP_BUILD)
set platform_dir $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set view_dir $build/views
set_thread_count $::env(PSV_TOP_THREADS)
file mkdir $view_dir

# Load one corner alone
# With several loaded, every view took the slow corner's clock-to-output,
# which hides hold misses a level up.
foreach lib [concat $::env(VIEW_LIB_FILES) $::env(VIEW_WARP_LIBS)] {
  read_liberty $lib
}
read_db $build/final.odb
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Read the constraints without driving cells
# The timing model would count the input driver into every arc from the
# clock ports, so a copy of the constraints without those lines is read.
set source [open $::env(PSV_TOP_SDC)]
set sdc $view_dir/psv_top_views_$corner.sdc
set copy [open $sdc w]
while {[gets $source line] >= 0} {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $copy $line
  }
}
close $source
close $copy

# Time the extracted wires of this corner
set ::clock_tree_built 1
set spef $view_dir/psv_top_$corner.spef
read_sdc $sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef
read_spef $spef
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
report_worst_slack -max
report_worst_slack -min

# Write the timing view of this corner
write_timing_model -library_name psv_top_$corner -cell_name psv_top $view_dir/psv_top_$corner.lib
puts "views: psv_top_$corner.lib written"

# Write the abstract once, from the slow session
# The abstract's obstructions cover the whole bounding box, notch included, so
# each is cut into the part below the notch and the part west of it.
if {$corner eq "SS"} {
  set lef $view_dir/psv_top.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set block [ord::get_db_block]
  set notch_x [[odb::dbDoubleProperty_find $block notch_x] getValue]
  set notch_y [[odb::dbDoubleProperty_find $block notch_y] getValue]
  set die [$block getDieArea]
  set width [expr {double([$die xMax]) / [$block getDbUnitsPerMicron]}]
  set height [expr {double([$die yMax]) / [$block getDbUnitsPerMicron]}]
  set file [open $lef]
  set text [read $file]
  close $file
  set cut 0
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\s*)RECT\s+0\s+0\s+([0-9.]+)\s+([0-9.]+)\s*;} $line -> indent x y] &&
        abs($x - $width) < 1e-3 && abs($y - $height) < 1e-3} {
      lappend lines [format "%sRECT 0 0 %.3f %.3f ;" $indent $width $notch_y]
      lappend lines [format "%sRECT 0 %.3f %.3f %.3f ;" $indent $notch_y $notch_x $height]
      incr cut
    } else {
      lappend lines $line
    }
  }
  if {$cut == 0} {
    error "views: no whole-die obstruction found in $lef"
  }
  set file [open $lef w]
  puts -nonewline $file [join $lines "\n"]
  close $file
  puts [format "views: psv_top.lef written, %d obstructions cut at the notch (%.3f, %.3f)" $cut $notch_x $notch_y]
}

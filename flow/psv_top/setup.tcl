# psv_top design setup

set build $::env(PSV_TOP_BUILD)
file mkdir $build/reports
set_thread_count $::env(PSV_TOP_THREADS)

# Options of the layout tool, from its hook where the tool has one
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# Read the cells' and the partition's timing views
foreach lib [concat $::env(LIB_FILES) $::env(PSV_WARP_LIBS)] {
  read_liberty $lib
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# Read the netlist on the physical views
proc load_netlist {} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(SC_LEFS) {
    read_lef $lef
  }
  read_lef $::env(PSV_WARP_LEF)
  read_verilog $::env(PSV_TOP_NETLIST)
  link_design psv_top
  puts "psv_top: linked $::env(PSV_TOP_NETLIST)"
  layer_settings
}

# Load a saved stage
proc load_stage {name} {
  read_db $::build/$name.odb
  puts "psv_top: loaded $name"
  layer_settings
  set_routing_layers -signal M2-M7
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
  puts "psv_top: wrote $name"
}

# Read the functional constraints and the cells barred from repair
proc read_constraints {} {
  read_sdc $::env(PSV_TOP_SDC)
  set_dont_use [get_lib_cells -quiet $::env(DONT_USE)]
}

# Give M8 and M9 a resistance, which the platform leaves at zero
proc layer_settings {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

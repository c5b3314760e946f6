# Extract a routed layout with the open layout tool, as sign-off extracts it
#
# Reads the LEFs and a DEF, gives the cut layers the kit's via resistances
# (the set_layer_rc -via lines of the platform's setRC.tcl, in ohms), extracts
# with the kit's RC rules and writes one SPEF. Used by the top's 1p1 flow,
# whose own extraction read one hub run and the wire behind it 21.5 ps faster
# at FF than sign-off did (113.5 against 135.0 ps). Stops with an error line
# on a missing file.

foreach name {EXTRACT_LEFS EXTRACT_DEF EXTRACT_RULES EXTRACT_SETRC EXTRACT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "extract_open: FAIL $name is not set"
    exit 1
  }
}
foreach path [concat $::env(EXTRACT_LEFS) $::env(EXTRACT_DEF) $::env(EXTRACT_RULES) $::env(EXTRACT_SETRC)] {
  if {![file isfile $path]} {
    puts "extract_open: FAIL no file $path"
    exit 1
  }
}
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set file [open $::env(EXTRACT_SETRC)]
set cuts 0
while {[gets $file line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      puts "extract_open: FAIL no cut layer $layer"
      exit 1
    }
    $tech_layer setResistance [expr {$kohms * 1000.0}]
    incr cuts
  }
}
close $file
if {$cuts == 0} {
  puts "extract_open: FAIL no via resistance in $::env(EXTRACT_SETRC)"
  exit 1
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extract_open: $::env(EXTRACT_SPEF) written, $cuts cut layers"

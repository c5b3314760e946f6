# Size up the drivers that the open timer lists near the slew limit

# Each listed buffer or inverter takes a size about half again as strong,
# of its own Vt; any other driver gets a buffer at its output. Tree cells
# and clock gates are left as they are. A resized or new cell is set PLACED,
# so that legalization may move it where other cells are locked.
set ::slew_sizes {
  BUFx2 BUFx4 BUFx3 BUFx5 BUFx4 BUFx8 BUFx4f BUFx8 BUFx5 BUFx8 BUFx6f BUFx10 BUFx8 BUFx12f BUFx10 BUFx16f
  BUFx12 BUFx16f BUFx12f BUFx16f BUFx16f BUFx24 INVx1 INVx2 INVx2 INVx3 INVx3 INVx5 INVx4 INVx6 INVx5 INVx8
  INVx6 INVx8 INVx8 INVx11 INVx11 INVx13
}
proc size_slew_drivers {list} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set file [open $list]
  set lines [split [string trim [read $file]] \n]
  close $file
  set sized 0
  set buffered 0
  set kept 0
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    lassign $line name master slew
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "slew sizing: no instance $name in the database"
    }
    if {[string match clock_* $name] || [string match ICG* $master]} {
      incr kept
      continue
    }
    if {[regexp {^((BUF|INV)x[0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} $master -> size kind tag] && [dict exists $::slew_sizes $size]} {
      set bigger [$db findMaster [dict get $::slew_sizes $size]_$tag]
      if {$bigger eq "NULL"} {
        error "slew sizing: no master [dict get $::slew_sizes $size]_$tag"
      }
      $inst swapMaster $bigger
      $inst setPlacementStatus PLACED
      incr sized
    } else {
      set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}] 0]
      set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? [get_pins [string map {\[ \\[ \] \\]} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]] : [continue]}}]
      lassign [$inst getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -load_pins $loads -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name slew_buffer -net_name slew_buffer_net
      incr buffered
    }
  }
  puts "slew sizing: [llength $lines] drivers listed, $sized sized up, $buffered buffered, $kept tree cells left"
}

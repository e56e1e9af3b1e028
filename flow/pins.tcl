# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Find the gap between the sample buffers
set gap_left 0.0
set gap_right $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM) || ![string match *buffer*u_macro [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die dx] / 2} {
    set gap_left [expr {max($gap_left, [$box xMax] / double($dbu))}]
  } else {
    set gap_right [expr {min($gap_right, [$box xMin] / double($dbu))}]
  }
}
set gap_left [expr {$gap_left + 10.0}]
set gap_right [expr {$gap_right - 10.0}]
set middle [expr {($gap_left + $gap_right) / 2}]

proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_name $port}]
}

# West: sample stream, beside the sample buffers
set_io_pin_constraint -pin_names [port_names s_axis_*] -region left:[expr {0.55 * $die_height}]-[expr {0.90 * $die_height}]

# East: reports, above the energy store
set_io_pin_constraint -pin_names [port_names report_*] -region right:[expr {0.50 * $die_height}]-[expr {0.85 * $die_height}]

# North: the core clock in the middle of the gap, the rest around it
set_io_pin_constraint -pin_names clk_core -region top:[expr {$middle - 5.0}]-[expr {$middle + 5.0}]
set_io_pin_constraint -pin_names [port_names {clk_ring rst_core_n rst_ring_n ring_* scan_* test_mode}] -region top:$gap_left-$gap_right

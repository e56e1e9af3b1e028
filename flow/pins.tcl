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
set report_low [expr {0.50 * $die_height}]
set report_high [expr {0.85 * $die_height}]
set_io_pin_constraint -pin_names [port_names report_*] -region right:$report_low-$report_high

# Keep the report queue's output stage in a band beside the report pins
# report_ready reaches the head and output registers and the read pointer in the same cycle. Left free, the placer put them
# anywhere from the pins to 200 um inside, and setup slack from report_ready ranged from +0.02 to +0.76 ns over five draws.
set band_width 60.0
set core [$block getCoreArea]
set region [odb::dbRegion_create $block report_stage]
odb::dbBox_create $region [expr {[$core xMax] - round($band_width * $dbu)}] [expr {round($report_low * $dbu)}] \
  [$core xMax] [expr {round($report_high * $dbu)}]
set report_stage [odb::dbGroup_create $region report_stage]
set members 0
foreach inst [$block getInsts] {
  foreach pattern {head_data head_valid report_data report_valid read_pointer} {
    if {[string match u_back_end.u_queue.${pattern}* [$inst getName]]} {
      $report_stage addInst $inst
      incr members
    }
  }
}
if {$members == 0} {
  utl::error FLW 920 "no register of the report queue's output stage was found"
}
puts "pins: $members registers of the report stage held within $band_width um of the east edge"

# North: the core clock in the middle of the gap, the rest around it
set_io_pin_constraint -pin_names clk_core -region top:[expr {$middle - 5.0}]-[expr {$middle + 5.0}]
set_io_pin_constraint -pin_names [port_names {clk_ring rst_core_n rst_ring_n ring_* scan_* test_mode}] -region top:$gap_left-$gap_right

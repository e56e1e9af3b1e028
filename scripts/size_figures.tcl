# Cells by kind in the synthesized netlist and the placed layout

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}

# Sort a master into a kind by its name
proc kind {master} {
  switch -glob -- $master {
    RM_IHPSG13_*     { return sram }
    sg13g2_*df*      { return flop }
    sg13g2_*lgcp*    { return clock_gate }
    sg13g2_buf*      { return buffer }
    sg13g2_inv*      { return inverter }
    sg13g2_tie*      { return tie }
    sg13g2_antenna*  { return antenna }
    sg13g2_fill*     -
    sg13g2_decap*    { return fill }
    default          { return logic }
  }
}

# Value of a key, or the default when it is missing
proc value {counts key default} {
  if {[dict exists $counts $key]} {
    return [dict get $counts $key]
  }
  return $default
}

set kinds {sram flop clock_gate buffer inverter tie antenna logic}

# Count the instances of a block by kind, with their area
proc count {block} {
  set counts [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [kind [$master getName]]
    if {$name eq "fill"} {
      continue
    }
    dict incr counts $name
    dict set counts ${name}_area [expr {[value $counts ${name}_area 0.0] + [$master getWidth] * [$master getHeight]}]
  }
  return $counts
}

set report [open $::env(SIZE_REPORT) w]

# Synthesized netlist
read_verilog $::env(SYNTH_NETLIST)
link_design bearing_prach
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set area_unit [expr {double($dbu) * $dbu}]
set synth [count [ord::get_db_block]]

# Placed layout, in place of the netlist
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set placed [count $block]

# Tables
puts $report [format "%-12s %10s %14s %10s %14s" kind synthesized "area (um2)" placed "area (um2)"]
set totals {0 0.0 0 0.0}
foreach name $kinds {
  set row {}
  foreach counts [list $synth $placed] {
    set number [value $counts $name 0]
    set area [expr {[value $counts ${name}_area 0.0] / $area_unit}]
    lappend row $number $area
  }
  lassign $row synth_number synth_area placed_number placed_area
  puts $report [format "%-12s %10d %14.1f %10d %14.1f" $name $synth_number $synth_area $placed_number $placed_area]
  lassign $totals a b c d
  set totals [list [expr {$a + $synth_number}] [expr {$b + $synth_area}] [expr {$c + $placed_number}] [expr {$d + $placed_area}]]
}
lassign $totals a b c d
puts $report [format "%-12s %10d %14.1f %10d %14.1f" total $a $b $c $d]

# Utilization of the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $area_unit}]
set sram_area [expr {[value $placed sram_area 0.0] / $area_unit}]
set cell_area [expr {$d - $sram_area}]
puts $report [format "core_um2 %.1f" $core_area]
puts $report [format "standard_cell_area_um2 %.1f" $cell_area]
puts $report [format "utilization_pct %.1f" [expr {100.0 * $d / $core_area}]]
puts $report [format "utilization_outside_srams_pct %.1f" [expr {100.0 * $cell_area / ($core_area - $sram_area)}]]
close $report
puts "size figures: $::env(SIZE_REPORT)"

# Die size from the netlist

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set site NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Sum cells, flops and macros
# Each flop is counted at the size of the scan flop that replaces it after the floorplan.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match {*dfrbp*} [$master getName]]} {
    incr flops
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core at the target utilization and aspect
set utilization [expr {$::env(CORE_TARGET_UTILIZATION) / 100.0}]
set aspect $::env(CORE_TARGET_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $aspect / $row_height) * $row_height}]

# Margin of a few rows for the pins
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set derived_core "[format %.2f $core_width] x [format %.2f $core_height]"

# Keep the outline fixed at RTL freeze
lassign $::env(FROZEN_CORE_UM) core_width core_height
lassign $::env(FROZEN_DIE_UM) die_width die_height
if {abs($die_width - $core_width - 2 * $margin_x) > 0.001 || abs($die_height - $core_height - 2 * $margin_y) > 0.001} {
  utl::error FLW 902 "frozen die $die_width x $die_height does not hold the frozen core $core_width x $core_height with its margins"
}
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Report the derivation
set report [open $::env(REPORTS_DIR)/die_size.txt w]
foreach line [list \
  "cells_with_scan_um2 [format %.1f $cell_area]" \
  "flops $flops" \
  "macros_um2 [format %.1f $macro_area]" \
  "utilization $utilization" \
  "derived_core_um $derived_core" \
  "core_um [format %.2f $core_width] x [format %.2f $core_height]" \
  "die_um [format %.2f $die_width] x [format %.2f $die_height]" \
  "start_utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]"] {
  puts "die size: $line"
  puts $report $line
}
close $report

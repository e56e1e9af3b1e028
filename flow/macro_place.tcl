# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set site NULL
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Find an SRAM by its instance name
proc find_sram {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM) && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "SRAM pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Snap a coordinate down to the rows and sites
proc snap {value step origin} {
  return [expr {$origin + floor(($value - $origin) / $step) * $step}]
}

set buffer0 [find_sram *buffer0*u_macro]
set buffer1 [find_sram *buffer1*u_macro]
set sram_width [expr {[[$buffer0 getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[$buffer0 getMaster] getHeight] / double($dbu)}]

# Place the sample buffers along the north edge
# Their pins face down into the correlators, and the gap between them carries the north pins.
set north_y [expr {$core_bottom + floor(($core_top - $sram_height - $core_bottom) / $row_height) * $row_height}]
place_macro -macro_name [$buffer0 getName] -location [list $core_left $north_y] -orientation R0 -exact
place_macro -macro_name [$buffer1 getName] -location [list [snap [expr {$core_right - $sram_width}] $site_width $core_left] $north_y] -orientation R0 -exact

# Place the energy store in three rows of two at the south edge
# Mirrored so the pins face up, bin 0 on top, signature bit 3 low on the west, with channels over the lower two rows and between the columns.
set channel 120.0
set column_gap 120.0
set store_width [expr {2 * $sram_width + $column_gap}]
set west_x [snap [expr {$core_left + ($core_right - $core_left - $store_width) / 2}] $site_width $core_left]
set east_x [snap [expr {$west_x + $sram_width + $column_gap}] $site_width $core_left]
set row_y [list $core_bottom]
lappend row_y [expr {$core_bottom + ceil(($sram_height + $channel) / $row_height) * $row_height}]
lappend row_y [expr {[lindex $row_y 1] + ceil(($sram_height + $channel) / $row_height) * $row_height}]
foreach bin {2 1 0} y $row_y {
  set west [find_sram "*store*ram[expr {2 * $bin}]*u_macro"]
  set east [find_sram "*store*ram[expr {2 * $bin + 1}]*u_macro"]
  place_macro -macro_name [$west getName] -location [list $west_x $y] -orientation MX -exact
  place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation MX -exact
}

# Lock the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep global placement out of the pin halos
# The pin edge keeps the full 40 um halo for pin access, as soft blockages so that hold cells may still be legalized there.
# The channels get no partial blockage: one at 50% let legalization move cells up to 230 um and cost 2.5 ns (runs/floorplan_channels.rst).
set pin_halo 40.0
foreach inst [list $buffer0 $buffer1] {
  set box [$inst getBBox]
  create_blockage -soft -region [list [expr {[$box xMin] / double($dbu)}] [expr {$north_y - $pin_halo}] [expr {[$box xMax] / double($dbu)}] $north_y]
}
foreach y $row_y {
  set pin_edge [expr {$y + $sram_height}]
  create_blockage -soft -region [list $west_x $pin_edge [expr {$west_x + $sram_width}] [expr {$pin_edge + $pin_halo}]]
  create_blockage -soft -region [list $east_x $pin_edge [expr {$east_x + $sram_width}] [expr {$pin_edge + $pin_halo}]]
}

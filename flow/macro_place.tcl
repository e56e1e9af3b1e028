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
# The SRAMs block Metal2 to Metal4, so the store's wiring between rows runs up the gap between the columns and along the channels into it.
# With 120 um of each, global routing needed 115% of the tracks in the gap, and with the gap at 200 um, 120% in the channel beside it.
# Channels of 160 um and a 200 um gap still left 13 tracks over at the channel mouths, where each SRAM's captured data turns into the gap; 240 um left 5.
# The detector's peak registers can then settle in a channel beside a mouth: 160 um channels left 92 tracks over there, mostly on horizontal edges, and 180 um left 4.
set channel 180.0
set column_gap 240.0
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

# Find the registers that take an SRAM's read data
# A read pin drives a flop directly or through buffers and up to two other cells, such as an enable mux and its inverter; all of them belong at the pins.
set scan_flop [[ord::get_db] findMaster $::env(SCAN_FLOP)]
proc capture_cone {net depth} {
  set cells {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set cell [$load getInst]
    if {[$cell getMaster] eq $::scan_flop} {
      if {[[$load getMTerm] getName] eq "D"} {
        lappend cells $cell
      }
      continue
    }
    if {$depth == 0 || [[$cell getMaster] isBlock]} {
      continue
    }
    set next [expr {[string match {sg13g2_buf_*} [[$cell getMaster] getName]] ? $depth : $depth - 1}]
    foreach output [$cell getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [capture_cone [$output getNet] $next]
        if {[llength $found]} {
          lappend cells $cell {*}$found
        }
      }
    }
  }
  return $cells
}
# Group the capture cells of an SRAM by the slice of its width that holds their read pin
proc capture_cells {inst slices} {
  set box [$inst getBBox]
  set width [expr {double([$box dx]) / $slices}]
  set groups [lrepeat $slices {}]
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set slice [expr {min($slices - 1, int((([$pin xMin] + [$pin xMax]) / 2 - [$box xMin]) / $width))}]
    lset groups $slice [concat [lindex $groups $slice] [capture_cone [$iterm getNet] 2]]
  }
  return [lmap group $groups {lsort -unique $group}]
}

# Reserve a band at each SRAM's read pins for its capture registers
# The read data arrives about 5.5 ns after the clock at the slow corner, so these flops sit in the first 20 um of the pin halo and nothing else is placed there.
# The band is cut into four slices, each holding the cells of the read pins above it, so no flop lies more than a slice from its pin.
# The rest of the 40 um halo is a soft blockage for pin access, where hold cells may still be legalized.
# The channels get no partial blockage: one at 50% let legalization move cells up to 257 um and cost 2.55 ns of slack.
set ::scan_flop $scan_flop
set capture_band 20.0
set capture_slices 4
set pin_halo 40.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM)} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set pin_edge [expr {[$box yMin] / double($dbu)}]
    set side -1
  } else {
    set pin_edge [expr {[$box yMax] / double($dbu)}]
    set side 1
  }
  set band_edge [expr {$pin_edge + $side * $capture_band}]
  set halo_edge [expr {$pin_edge + $side * $pin_halo}]
  set slice_width [expr {[$box dx] / $capture_slices}]
  set count 0
  set slice 0
  foreach cells [capture_cells $inst $capture_slices] {
    set slice_left [expr {[$box xMin] + $slice * $slice_width}]
    set slice_right [expr {$slice == $capture_slices - 1 ? [$box xMax] : $slice_left + $slice_width}]
    set region [odb::dbRegion_create $block "capture.[$inst getName].$slice"]
    odb::dbBox_create $region $slice_left [expr {round(min($pin_edge, $band_edge) * $dbu)}] $slice_right [expr {round(max($pin_edge, $band_edge) * $dbu)}]
    $region setRegionType EXCLUSIVE
    foreach cell $cells {
      $region addInst $cell
    }
    incr count [llength $cells]
    incr slice
  }
  create_blockage -soft -region [list $left [expr {min($band_edge, $halo_edge)}] $right [expr {max($band_edge, $halo_edge)}]]
  puts "macro place: $count capture cells in $capture_slices slices at the read pins of [$inst getName]"
}

# Keep cells off the gap side of each store SRAM
# The routing cells that an SRAM's side cuts part-way keep 8 to 14 tracks, and with cells packed against the side the wires at the gap's mouths overflowed there.
# With a clock gate for each SRAM's write data, 10 um still left one or two tracks over at the corners on three of five draws.
set side_keepout 14.0
foreach ram {0 1 2 3 4 5} {
  set box [[find_sram "*store*ram${ram}*u_macro"] getBBox]
  set bottom [expr {[$box yMin] / double($dbu)}]
  set top [expr {[$box yMax] / double($dbu) + $pin_halo}]
  if {$ram % 2 == 0} {
    set gap_side [expr {[$box xMax] / double($dbu)}]
    create_blockage -region [list $gap_side $bottom [expr {$gap_side + $side_keepout}] $top]
  } else {
    set gap_side [expr {[$box xMin] / double($dbu)}]
    create_blockage -region [list [expr {$gap_side - $side_keepout}] $bottom $gap_side $top]
  }
}

# Power grid finish

# Take the rail via stacks out of the store's pin halos at the gap's mouths
# Each stack takes a track of Metal2 to Metal5 in its routing cell. The captured data, write data and gated clocks of the
# store turn into the gap there, and global routing ran one track over beside the straps 7 um and 15 um from the gap sides.
# The rails in these rows still join the straps further along the SRAM.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(25.0 * $dbu)}]
set depth [expr {round(40.0 * $dbu)}]
set pad [expr {round(2.0 * $dbu)}]
set zones {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM) || ![string match *u_store* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set gap_side [expr {[$box xMin] + [$box xMax] < [[$block getCoreArea] xMin] + [[$block getCoreArea] xMax] ? [$box xMax] : [$box xMin]}]
  lappend zones [list [expr {$gap_side - $reach}] [$box yMax] [expr {$gap_side + $reach}] [expr {[$box yMax] + $depth}]]
}
if {[llength $zones] != 6} {
  utl::error FLW 940 "found [llength $zones] store SRAMs, not 6"
}

set removed 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach shape [$swire getWires] {
      # Take the vias and the small pads between them, never the rails or the straps
      if {![$shape isVia] && ([$shape getDX] > $pad || [$shape getDY] > $pad)} {
        continue
      }
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      foreach zone $zones {
        lassign $zone left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
          odb::dbSBox_destroy $shape
          incr removed
          break
        }
      }
    }
  }
}
puts "power grid: $removed rail via shapes taken out at the store's gap mouths"

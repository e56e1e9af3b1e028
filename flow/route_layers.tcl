# Routing layers and SRAM antenna diodes

# Signal layers and capacity
# Metal2 and Metal3 carry the pin access, so less of them is promised to global routing, which keeps detailed routing short.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# Protect the nets that cross an SRAM's edge
# The SRAM's abstract states no antenna areas, so the router's antenna check cannot see these nets.
# A diode is placed beside each SRAM input pin and beside each gate that an SRAM output drives.
set block [ord::get_db_block]
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diodes 0
proc add_diode {net x y region} {
  set diode [odb::dbInst_create [ord::get_db_block] $::diode_master "sram_antenna$::diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  if {$region ne "NULL"} {
    $region addInst $diode
  }
  incr ::diodes
}

# Find the capture band slice beside a point of an SRAM's pin edge
proc capture_region {sram x} {
  foreach region [[ord::get_db_block] getRegions] {
    if {![string match "capture.[$sram getName].*" [$region getName]]} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        return $region
      }
    }
  }
  return NULL
}

foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne $::env(SRAM)} {
    continue
  }
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin] [capture_region $sram [$box xMin]]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $sram} {
          set cell [$load getInst]
          lassign [$cell getLocation] x y
          add_diode $net $x $y [$cell getRegion]
        }
      }
    }
  }
}
global_connect
detailed_placement
check_placement -verbose
puts "route: $::diodes antenna diodes at the SRAMs"

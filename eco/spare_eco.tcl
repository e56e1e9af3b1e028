# Rehearsal of a change in metal alone: spare cells take over one net of the routed layout
#
# The change keeps the function: the data input of one control register is fed through two spares of the nearest
# cluster, its INV4 and its NAND2 with both inputs joined (an inverter), so the register sees the same value. It
# exercises what a real metal-only change needs: freeing spare inputs from their tie, joining spares into nets, and
# routing only the changed nets again, with no cell added, moved, resized or removed and no fill touched. Antenna
# diodes would be new cells, so antennas are checked and reported, not repaired.
# Inputs: SPARE_ECO_START_ODB (routed database), SPARE_ECO_GUIDES (its global routes), SPARE_ECO_ODB (result),
# SPARE_ECO_REPORT (what was done).

source [file join [file dirname [info script]] .. flow netlist_walk.tcl]
read_db $::env(SPARE_ECO_START_ODB)
set block [ord::get_db_block]
set report [open $::env(SPARE_ECO_REPORT) w]
proc note {text} {
  puts "spare eco: $text"
  puts $::spare_eco_report $text
}
set ::spare_eco_report $report

# Spares by cluster: the cluster's INV4 and first NAND2
set inverters [dict create]
set nands [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_inv_4_} [$inst getName] -> cluster]} {
    dict set inverters $cluster $inst
  } elseif {[regexp {^spare_([0-9]+)_nand2_2_} [$inst getName] -> cluster]} {
    if {![dict exists $nands $cluster]} {
      dict set nands $cluster $inst
    }
  }
}
if {![dict size $inverters]} {
  utl::error FLW 990 "spare eco: no spare cells in $::env(SPARE_ECO_START_ODB)"
}

# The target: a control register, not a synchronizer stage, whose data net has this one load, nearest an INV4
set flop_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set best ""
set best_distance 1e18
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getMaster] ne $flop_master || ![string match u_control.* $name] || [regexp {sync|stage} $name]} {
    continue
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [net_driver $net] eq ""} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads != 1} {
    continue
  }
  lassign [inst_centre $inst] x y
  dict for {cluster inverter} $inverters {
    if {![dict exists $nands $cluster]} {
      continue
    }
    lassign [inst_centre $inverter] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $inst $cluster]
    }
  }
}
if {$best eq ""} {
  utl::error FLW 991 "spare eco: no control register with a single-load data net"
}
lassign $best target cluster
set inverter [dict get $inverters $cluster]
set nand [dict get $nands $cluster]
set data_pin [$target findITerm D]
set data_net [$data_pin getNet]
note "target [$target getName]/D on net [$data_net getName], driven by [[[net_driver $data_net] getInst] getName]"
note "spares [$inverter getName] and [$nand getName] of cluster $cluster, [format %.1f $best_distance] um from the register"

# Remember the start: every cell's master and place, and every net's connections
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

read_guides $::env(SPARE_ECO_GUIDES)
source [file join [file dirname [info script]] .. flow route_layers.tcl]
global_route -start_incremental

# Free the spares' inputs from their tie nets
set touched [dict create]
foreach spare [list $inverter $nand] {
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set tie_net [$iterm getNet]
      $tie_net setDoNotTouch 0
      $iterm disconnect
      dict set touched [$tie_net getName] $tie_net
    }
  }
}

# data net -> INV4 -> NAND2 with both inputs joined -> register D
$data_pin disconnect
[$inverter findITerm A] connect $data_net
set inverted [odb::dbNet_create $block spare_eco_inverted]
[$inverter findITerm Y] connect $inverted
[$nand findITerm A] connect $inverted
[$nand findITerm B] connect $inverted
set restored [odb::dbNet_create $block spare_eco_restored]
[$nand findITerm Y] connect $restored
$data_pin connect $restored
foreach net [list $data_net $inverted $restored] {
  dict set touched [$net getName] $net
}
foreach spare [list $inverter $nand] {
  $spare setDoNotTouch 1
}
dict for {name net} $touched {
  if {[string match spare_*_tielo_* $name]} {
    $net setDoNotTouch 1
  }
}

# Route the changed nets again, and only those
set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
note "nets_rerouted $rerouted: [lsort [dict keys $touched]]"
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
set antennas [check_antennas]
note "antenna_violations $antennas"

# The base layers: every cell as it was
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    note "added $name"
    incr changed
  } elseif {[dict get $start $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    note "changed $name"
    incr changed
  }
}
if {[dict size $start] != [llength [$block getInsts]]} {
  note "cells [dict size $start] before, [llength [$block getInsts]] after"
  incr changed
}
note "cells_changed $changed"
close $report
if {$changed} {
  utl::error FLW 992 "spare eco: $changed cells differ from the start; the change is not in metal alone"
}
write_db $::env(SPARE_ECO_ODB)

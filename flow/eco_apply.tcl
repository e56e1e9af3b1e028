# Functional ECO on the routed layout

read_db $::env(ECO_START_ODB)
source $::env(FLOW_DIR)/route_layers.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set max_fanout 8
set report [open $::env(ECO_REPORT) w]

proc note {text} {
  puts "eco: $text"
  puts $::report $text
}

# Names in the layout carry escaped brackets, as the netlist reader stores them
proc layout_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [layout_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 940 "no instance $name in the layout"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet [layout_name $name]]
  if {$net eq "NULL"} {
    set net [$::block findNet $name]
  }
  if {$net eq "NULL"} {
    utl::error FLW 944 "no net $name in the layout"
  }
  return $net
}

# A new net of the patch is made by its first pin
proc new_net {name} {
  set net [$::block findNet [layout_name $name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [layout_name $name]]
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc is_clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm isInputSignal] && ([$master isSequential] || [string match sg13g2_*lgcp* [$master getName]])}]
}

# Nets whose pins change are rerouted
set ::touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::touched [$net getName] $net
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 941 "[$inst getName] has no pin $pin"
  }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# Time the start on its extracted wires, for the slack of each net that the edit may load
# A net's slack is read when a new pin first asks for it, so the edit's earlier loads count without wire.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
proc start_slack {net} {
  if {![dict exists $::start_slacks [$net getName]]} {
    set driver [driver_of $net]
    set slack 1e9
    if {$driver ne ""} {
      set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        utl::error FLW 949 "no timing pin $name"
      }
      set slack [get_property $pin slack_max]
      if {$slack eq "INF"} {
        set slack 1e9
      }
    }
    dict set ::start_slacks [$net getName] $slack
  }
  return [dict get $::start_slacks [$net getName]]
}
set ::start_slacks [dict create]

# Remember the start's cells
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] 1
}

# Read the routes of the start, so that only changed nets are routed again
read_guides $::env(ECO_GUIDES)
global_route -start_incremental

# Read the patch and create its cells
set new_cells {}
set edits {}
set scan_flops {}
set file [open $::env(ECO_PATCH)]
while {[gets $file line] >= 0} {
  set words [split $line " "]
  switch -- [lindex $words 0] {
    cell {
      lassign $words - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 942 "no cell $master_name for $name"
      }
      lappend new_cells [odb::dbInst_create $block $master [layout_name $name]]
    }
    connect - rewire {
      lappend edits $words
    }
    scan {
      lappend scan_flops [find_inst [lindex $words 1]]
    }
    default {
      utl::error FLW 943 "unknown patch line '$line'"
    }
  }
}
close $file
note "patch_cells [llength $new_cells]"
note "patch_scan_flops [llength $scan_flops]"

# Join the new nets between new cells
set old_nets {}
foreach edit $edits {
  lassign $edit kind name pin mode value
  if {$mode eq "new"} {
    set inst [find_inst $name]
    if {$kind eq "rewire"} {
      lappend old_nets [[$inst findITerm $pin] getNet]
    }
    connect $inst $pin [new_net $value]
  }
}

# Estimate each new cell's place
# Existing values count at the middle of their carriers' drivers, and changed registers at their own place; clocks,
# resets and constants reach everywhere and are left out. New cells then take the mean of their neighbours.
set anchors [dict create]
foreach edit $edits {
  lassign $edit kind name pin mode value
  if {$kind eq "rewire"} {
    set inst [find_inst $name]
    set driver [driver_of [[$inst findITerm $pin] getNet]]
    dict lappend anchors [[$driver getInst] getName] [center $inst]
  } elseif {$mode eq "attach" && $pin ne "RESET_B"} {
    set points {}
    foreach carrier [split $value ,] {
      set driver [driver_of [find_net $carrier]]
      if {$driver ne ""} {
        lappend points [center [$driver getInst]]
      }
    }
    if {[llength $points] > 0} {
      dict lappend anchors [layout_name $name] [mean $points]
    }
  }
}
set everywhere {}
dict for {name points} $anchors {
  lappend everywhere {*}$points
}
set place [dict create]
foreach inst $new_cells {
  set name [$inst getName]
  dict set place $name [mean [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : $everywhere}]]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set name [$inst getName]
    set points [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [[$other getInst] getName]
        if {$neighbour ne $name && [dict exists $place $neighbour]} {
          lappend points [dict get $place $neighbour]
        }
      }
    }
    if {[llength $points] > 0} {
      dict set place $name [mean $points]
    }
  }
}
# Move a place that falls on an SRAM to the nearest point beside it
set margin [expr {4 * $dbu}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
dict for {name point} $place {
  lassign $point x y
  foreach box $macros {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set sides [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $sides] 0] gap x y
    }
  }
  dict set place $name [list $x $y]
}
foreach inst $new_cells {
  lassign [dict get $place [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Pick the carrier of a value for a pin
# A data pin takes a net with room under the fanout limit whose nearest pin lies within 25 um, preferring nets not
# behind hold delay cells or on ports. A pin further away takes a buffer that is added beside the carrier's nearest
# pin, so that the start's paths see one short load; later pins share that buffer. A clock or tree pin takes the
# nearest leaf with room, or else a new leaf buffer driven from the input of the nearest leaf's buffer.
set ::extra_count 0
set ::added_carriers [dict create]
proc add_buffer {master input location mode value} {
  set copy [odb::dbInst_create $::block [$::db findMaster $master] "eco_${mode}_buffer_[incr ::extra_count]"]
  $copy setLocation {*}$location
  $copy setPlacementStatus PLACED
  lappend ::new_cells $copy
  set net [odb::dbNet_create $::block "eco_${mode}_net_$::extra_count"]
  connect $copy A $input
  connect $copy X $net
  dict lappend ::added_carriers $value [$net getName]
  note "buffer_added [$copy getName] on [$input getName]"
  return $net
}

# The first of the choices whose net a buffer drives from a net with room: that buffer, its input net and the
# choice's nearest pin
proc branch_point {choices} {
  foreach choice $choices {
    set driver [driver_of [lindex $choice 3]]
    if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    if {[loads_of $parent] < $::max_fanout} {
      return [list [$driver getInst] $parent [lindex $choice 4]]
    }
  }
  return {}
}

proc carrier_for {inst names mode} {
  set here [center $inst]
  set value [lindex $names 0]
  set added {}
  if {[dict exists $::added_carriers $value]} {
    set added [dict get $::added_carriers $value]
  }
  set choices {}
  foreach name [concat $names $added] {
    set net [find_net $name]
    set sinks 0
    set nearest ""
    set nearest_point {}
    foreach iterm [$net getITerms] {
      if {[is_clock_sink $iterm]} {
        incr sinks
      }
      if {[$iterm getInst] ne $inst} {
        set point [center [$iterm getInst]]
        set gap [distance $here $point]
        if {$nearest eq "" || $gap < $nearest} {
          set nearest $gap
          set nearest_point $point
        }
      }
    }
    if {$nearest eq "" || ($mode eq "clock" && $sinks == 0)} {
      continue
    }
    set driver [driver_of $net]
    set kind 0
    if {[llength [$net getBTerms]] > 0} {
      set kind 2
    } elseif {$driver ne "" && [string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]} {
      set kind 1
    }
    set full [expr {[loads_of $net] >= $::max_fanout}]
    set spare [expr {$::max_fanout - [loads_of $net]}]
    lappend choices [list $full $kind $nearest $net $nearest_point [expr {[lsearch -exact $added $name] >= 0}] $spare]
  }
  if {[llength $choices] == 0} {
    utl::error FLW 945 "no carrier of $value for [$inst getName]"
  }
  set by_distance [lsort -integer -index 2 $choices]
  set open {}
  foreach choice $by_distance {
    if {![lindex $choice 0]} {
      lappend open $choice
    }
  }
  set open [lsort -integer -index 1 $open]

  # Clock and tree pins: the nearest leaf with room, or a new leaf
  if {$mode in {clock tree}} {
    set reach [expr {[lindex $by_distance 0 2] + 60 * $::dbu}]
    foreach choice $open {
      if {[lindex $choice 2] <= $reach} {
        return [lindex $choice 3]
      }
    }
    set branch [branch_point $by_distance]
    if {[llength $branch] > 0} {
      lassign $branch buffer parent point
      return [add_buffer [[$buffer getMaster] getName] $parent $here $mode $value]
    }
    utl::error FLW 947 "no leaf of $value has room for [$inst getName]"
  }

  # Data pins: a near net with room, or any with room where the start's paths through it have 3 ns to spare,
  # then a shared buffer, or a new buffer at the nearest carrier
  # The last free load of a start net is kept for a buffer.
  foreach choice $open {
    lassign $choice full kind gap net point is_added spare
    if {$kind == 0 && ($spare > 1 || $is_added) && ($gap <= 25 * $::dbu || ($is_added && $gap <= 60 * $::dbu))} {
      return $net
    }
  }
  foreach choice $open {
    lassign $choice full kind gap net point is_added spare
    if {$kind == 0 && !$is_added && $spare > 1 && [start_slack $net] > 3.0} {
      return $net
    }
  }
  foreach choice $open {
    lassign $choice full kind gap net point is_added
    if {$kind == 0} {
      return [add_buffer sg13g2_buf_2 $net $point attach $value]
    }
  }
  set branch [branch_point $by_distance]
  if {[llength $branch] > 0} {
    lassign $branch buffer parent point
    return [add_buffer sg13g2_buf_2 $parent $point attach $value]
  }
  utl::error FLW 947 "every carrier of $value is at the fanout limit, for [$inst getName]"
}

# Pick the output of a tie cell nearby, or add one
proc tie_for {inst master_name} {
  set here [center $inst]
  set best ""
  set best_gap 0
  foreach tie [$::block getInsts] {
    if {[[$tie getMaster] getName] ne $master_name} {
      continue
    }
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads_of [$iterm getNet]] < $::max_fanout} {
        set gap [distance $here [center $tie]]
        if {$best eq "" || $gap < $best_gap} {
          set best [$iterm getNet]
          set best_gap $gap
        }
      }
    }
  }
  if {$best eq "" || $best_gap > 30 * $::dbu} {
    set tie [odb::dbInst_create $::block [$::db findMaster $master_name] "eco_tie_[incr ::extra_count]"]
    lassign $here x y
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend ::new_cells $tie
    set best [odb::dbNet_create $::block "eco_tie_net_$::extra_count"]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $best
      }
    }
    note "tie_added [$tie getName]"
  }
  return $best
}

# Join the pins that take existing values
foreach edit $edits {
  lassign $edit kind name pin mode value
  set inst [find_inst $name]
  switch -- $mode {
    new {
      continue
    }
    attach - clock {
      set net [carrier_for $inst [split $value ,] [expr {$pin eq "RESET_B" ? "tree" : $mode}]]
    }
    const0 {
      set net [tie_for $inst sg13g2_tielo]
    }
    const1 {
      set net [tie_for $inst sg13g2_tiehi]
    }
    default {
      utl::error FLW 946 "unknown source '$mode' in the patch"
    }
  }
  if {$kind eq "rewire"} {
    lappend old_nets [[$inst findITerm $pin] getNet]
  }
  connect $inst $pin $net
  puts $report "joined [$inst getName]/$pin [$net getName]"
}

# Stitch each new flop into its domain's chain after the nearest chained flop
# A flop whose output already feeds its successor's data pin (a synchronizer's stages) is not split from it.
set chains [dict create]
set chain_clock [dict create]
set file [open $::env(ECO_CHAINS_IN)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] chain clock position name
  dict lappend chains $chain [$block findInst $name]
  dict set chain_clock $chain $clock
}
close $file
proc clock_value {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf* [$master getName]] && ![string match sg13g2_*lgcp* [$master getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm [expr {[string match *lgcp* [$master getName]] ? "CLK" : "A"}]] getNet]
  }
}
set scan_enable_nets {}
foreach members [dict values $chains] {
  foreach member $members {
    lappend scan_enable_nets [[[$member findITerm SCE] getNet] getName]
  }
}
set scan_enable_nets [lsort -unique $scan_enable_nets]
foreach flop $scan_flops {
  set root [clock_value $flop]
  set best ""
  set best_gap 0
  dict for {chain members} $chains {
    if {[dict get $chain_clock $chain] ne $root} {
      continue
    }
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      set previous [lindex $members $index]
      set next [lindex $members [expr {$index + 1}]]
      if {[[$previous findITerm Q] getNet] eq [[$next findITerm D] getNet]} {
        continue
      }
      set gap [distance [center $flop] [center $previous]]
      if {$best eq "" || $gap < $best_gap} {
        set best [list $chain $index]
        set best_gap $gap
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 948 "no chain on $root for [$flop getName]"
  }
  lassign $best chain index
  set members [dict get $chains $chain]
  set previous [lindex $members $index]
  set next [lindex $members [expr {$index + 1}]]
  connect $flop SCD [[$previous findITerm Q] getNet]
  connect $flop SCE [carrier_for $flop $scan_enable_nets tree]
  connect $next SCD [[$flop findITerm Q] getNet]
  dict set chains $chain [linsert $members [expr {$index + 1}] $flop]
  puts $report "stitched [$flop getName] chain $chain after [$previous getName]"
}
set file [open $::env(ECO_CHAINS_OUT) w]
puts $file "chain\tclock\tposition\tinstance"
dict for {chain members} $chains {
  set position 0
  foreach flop $members {
    puts $file "$chain\t[dict get $chain_clock $chain]\t$position\t[$flop getName]"
    incr position
  }
  note "chain $chain flops $position"
}
close $file

# Remove the gates that drive nothing now
# Antenna diodes on a dead net go with it.
set removed {}
set work $old_nets
while {[llength $work] > 0} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set live 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {![string match sg13g2_antennanp* [[[$iterm getInst] getMaster] getName]]} {
      set live 1
    }
  }
  if {$live || $driver eq ""} {
    continue
  }
  set cell [$driver getInst]
  if {[[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_antennanp* [[[$iterm getInst] getMaster] getName]]} {
      lappend removed [[$iterm getInst] getName]
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  foreach iterm [$cell getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] eq "SIGNAL"} {
      touch $input
      lappend work $input
    }
  }
  lappend removed [$cell getName]
  dict unset ::touched [$net getName]
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
}
foreach name $removed {
  note "removed $name"
}
note "cells_removed [llength $removed]"

# Place the new cells legally, with every start cell locked
# Fill is taken out to give the placer room, and placed again after routing.
set fill_masters [split $::env(FILL_CELLS)]
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set moved 0
foreach inst $new_cells {
  if {[dict exists $place [$inst getName]]} {
    set shift [distance [center $inst] [dict get $place [$inst getName]]]
    set moved [expr {max($moved, $shift)}]
    if {$shift > 20 * $dbu} {
      puts $report "legalized [$inst getName] [format %.1f [expr {double($shift) / $dbu}]] um from [dict get $place [$inst getName]]"
    }
  }
}
note "largest_legalization_move_um [format %.1f [expr {double($moved) / $dbu}]]"

# Every net on a new cell is routed again
set new_count 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] || [string match ECO_FILL_* [$inst getName]]} {
    continue
  }
  incr new_count
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      touch [$iterm getNet]
    }
  }
}

# Power the new cells
global_connect

# Route the changed nets again
set rerouted 0
dict for {name net} $::touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
note "nets_rerouted $rerouted"
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1

# Repair antennas on the new wires
for {set round 0} {$round < 3} {incr round} {
  if {![repair_antennas]} {
    break
  }
  detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
}
check_antennas

# Time the routed edit on extracted wires
source $::env(ECO_TIMING_TCL)

# Fill again and write the result
filler_placement -prefix ECO_FILL_ $fill_masters
global_connect
check_placement -verbose
note "cells_added $new_count"
write_db $::env(ECO_ODB)
close $report

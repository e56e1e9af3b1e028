# Status page on the spares

source [file join [file dirname [info script]] .. flow netlist_walk.tcl]
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
set ::eco_report $report

proc note {text} {
  puts "status page eco: $text"
  puts $::eco_report $text
}

proc fail {id text} {
  note "error: $text"
  close $::eco_report
  utl::error FLW $id "status page eco: $text"
}

# The via of a wire shape, from the technology or the block
proc shape_via {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return $via
}

proc distance {a b} {
  lassign [inst_centre $a] ax ay
  lassign [inst_centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# A register's name as in the RTL, without escapes and the synthesis suffix
proc plain_name {inst} {
  regsub -all {\\} [$inst getName] {} name
  regsub {\$_.*$} $name {} name
  return $name
}

proc register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[plain_name $inst] eq $name && [string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail 980 "[llength $found] registers are named $name, not one"
  }
  return [lindex $found 0]
}

# Find a register's hold gate: D <- inverter <- AOI22, whose pair with Q holds and whose other pair loads
# Returns the gate's pin that takes the new data, and the net that enables the load.
proc hold_gate {reg} {
  set inverter [net_driver [[$reg findITerm D] getNet]]
  if {$inverter eq "" || ![string match sg13g2_inv_* [[[$inverter getInst] getMaster] getName]]} {
    fail 981 "[$reg getName]: D is not driven by an inverter"
  }
  set gate [net_driver [[[$inverter getInst] findITerm A] getNet]]
  if {$gate eq "" || ![string match sg13g2_a22oi_* [[[$gate getInst] getMaster] getName]]} {
    fail 982 "[$reg getName]: the inverter's input is not driven by an AOI22"
  }
  set gate [$gate getInst]
  set q [[$reg findITerm Q] getNet]
  foreach {hold load} {{A1 A2} {B1 B2} {B1 B2} {A1 A2}} {
    set hold_nets [list [[$gate findITerm [lindex $hold 0]] getNet] [[$gate findITerm [lindex $hold 1]] getNet]]
    if {$q ni $hold_nets} {
      continue
    }
    foreach {data enable} [list [lindex $load 0] [lindex $load 1] [lindex $load 1] [lindex $load 0]] {
      set driver [net_driver [[$gate findITerm $data] getNet]]
      if {$driver ne "" && [string match sg13g2_sdfrbpq_* [[[$driver getInst] getMaster] getName]]} {
        return [list [$gate findITerm $data] [[$gate findITerm $enable] getNet]]
      }
    }
  }
  fail 983 "[$reg getName]: no register drives the load pair of [$gate getName]"
}

proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# List the free spares by kind: every input still on its cluster's tie net
set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_(.*)_[0-9]+$} [$inst getName] -> cluster kind]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ni {CLK RESET_B SCD SCE} && ![string match spare_*_tielo_*_net [[$iterm getNet] getName]]} {
      set free 0
    }
  }
  if {$free && $kind ne "tielo"} {
    dict lappend spares $kind $inst
  }
}
if {![dict exists $spares mux2_1]} {
  fail 984 "no spare cells in $::env(ECO_START_ODB)"
}

# Other nets' Metal1 and Metal2 wiring, in tiles of 2 um, to tell which spare pins a via can still reach
# The held wiring stays where it is, so a pin that other wires shut in cannot be joined.
set dbu [$block getDbUnitsPerMicron]
set tile [expr {2 * $dbu}]
set obstacles [dict create]
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [shape_via $shape]
      set layer [[$via getBottomLayer] getName]
      if {$layer ni {Metal1 Metal2}} {
        continue
      }
      set layer Metal2
    } else {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni {Metal1 Metal2}} {
        continue
      }
    }
    set box [$shape getBox]
    set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $layer [$net getName]]
    for {set tx [expr {[$box xMin] / $tile}]} {$tx <= [$box xMax] / $tile} {incr tx} {
      for {set ty [expr {[$box yMin] / $tile}]} {$ty <= [$box yMax] / $tile} {incr ty} {
        dict lappend obstacles $tx,$ty $entry
      }
    }
  }
}

# A pin is open where a Via1 fits on its Metal1 with the spacing of its Metal2 pad (0.29 um square, 0.21 um apart) to
# other nets' Metal2, and of its cut to their Metal1; wiring of the spare's own cluster ties is taken out anyway
proc pin_open {iterm} {
  set dbu $::dbu
  set cut [expr {round(0.095 * $dbu)}]
  set pad [expr {round(0.355 * $dbu)}]
  set metal1 [expr {round(0.275 * $dbu)}]
  regexp {^(spare_[0-9]+_)} [[$iterm getInst] getName] -> own
  set own_net [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] ne "Metal1"} {
      continue
    }
    set near {}
    for {set tx [expr {([$rect xMin] - $pad) / $::tile}]} {$tx <= ([$rect xMax] + $pad) / $::tile} {incr tx} {
      for {set ty [expr {([$rect yMin] - $pad) / $::tile}]} {$ty <= ([$rect yMax] + $pad) / $::tile} {incr ty} {
        if {[dict exists $::obstacles $tx,$ty]} {
          lappend near {*}[dict get $::obstacles $tx,$ty]
        }
      }
    }
    for {set x [expr {[$rect xMin] + $cut}]} {$x <= [$rect xMax] - $cut} {incr x 10} {
      for {set y [expr {[$rect yMin] + $cut}]} {$y <= [$rect yMax] - $cut} {incr y 50} {
        set free 1
        foreach entry $near {
          lassign $entry x1 y1 x2 y2 kind net
          if {$net eq $own_net || [string match ${own}tielo_* $net]} {
            continue
          }
          set margin [expr {$kind eq "Metal2" ? $pad : $metal1}]
          if {$x2 > $x - $margin && $x1 < $x + $margin && $y2 > $y - $margin && $y1 < $y + $margin} {
            set free 0
            break
          }
        }
        if {$free} {
          return 1
        }
      }
    }
  }
  return 0
}

proc pins_open {inst pins} {
  foreach pin $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL" && ![string match spare_*_tielo_* [[$iterm getNet] getName]]} {
      continue
    }
    if {![pin_open $iterm]} {
      return 0
    }
  }
  return 1
}

set spare_pins {mux2_1 {A0 A1 S X} buf_4 {A X} nand2_2 {Y} sdfrbpq_1_clk_ring {D} sdfrbpq_1_clk_core {D}}
set shut {}
dict for {kind pins} $spare_pins {
  set open {}
  foreach spare [dict get $spares $kind] {
    if {[pins_open $spare $pins]} {
      lappend open $spare
    } else {
      lappend shut [$spare getName]
    }
  }
  dict set spares $kind $open
}
note "spares shut in by other wiring: [lsort $shut]"

proc cluster_of {inst} {
  regexp {^spare_([0-9]+)_} [$inst getName] -> cluster
  return $cluster
}

# Take the free spare of a kind nearest a cell, or in a given cluster
proc take {kind near {cluster ""}} {
  set best ""
  foreach spare [dict get $::spares $kind] {
    if {$cluster ne "" && [cluster_of $spare] ne $cluster} {
      continue
    }
    if {$best eq "" || [distance $spare $near] < [distance $best $near]} {
      set best $spare
    }
  }
  if {$best eq ""} {
    fail 985 "no free $kind spare [expr {$cluster eq "" ? "" : "in cluster $cluster "}]for [$near getName]"
  }
  dict set ::spares $kind [lsearch -all -inline -not -exact [dict get $::spares $kind] $best]
  return $best
}

# Find the registers and nets of the change
set shadow_top [register {u_ring.shadow_config[41]}]
set shift_bit [register {u_ring.shift_reg[50]}]
set config_top [register u_control.cfg_enable]
lassign [hold_gate $shadow_top] shadow_data shadow_load
lassign [hold_gate $config_top] config_data config_load
foreach {data expected} [list $shadow_data u_ring.shift_reg\[49\] $config_data u_ring.shadow_config\[25\]] {
  if {[plain_name [[net_driver [$data getNet]] getInst]] ne $expected} {
    fail 986 "[[$data getInst] getName] loads [[$data getNet] getName], not $expected"
  }
}
set snapshot_data {}
set exclusions {}
for {set bit 0} {$bit < 16} {incr bit} {
  set snapshot [register "u_control.status_snapshot\[[expr {30 + $bit}]\]"]
  lassign [hold_gate $snapshot] data_pin -
  set source [[net_driver [$data_pin getNet]] getInst]
  set expected [expr {$bit < 11 ? "longest_sweep\[[expr {$bit + 3}]\]" : "searches_completed\[[expr {$bit - 11}]\]"}]
  if {[lindex [split [plain_name $source] .] end] ne $expected} {
    fail 986 "[$snapshot getName] takes [$source getName], not $expected"
  }
  lappend snapshot_data $data_pin
  lappend exclusions [[[register "u_control.cfg_exclusions\[$bit\]"] findITerm Q] getNet]
}
note "shadow load enable [$shadow_load getName], configuration load enable [$config_load getName]"

# Pick the spares: the flops nearest their registers, their multiplexers and the constant in their clusters
set shadow_flop [take sdfrbpq_1_clk_ring $shadow_top]
set ring_cluster [cluster_of $shadow_flop]
set shadow_mux [take mux2_1 $shadow_flop $ring_cluster]
set constant [take nand2_2 $shadow_flop $ring_cluster]
set page_flop [take sdfrbpq_1_clk_core $config_top]
set page_mux [take mux2_1 $page_flop [cluster_of $page_flop]]

# Give each status bit a multiplexer, shortest joins first: the sum of the distances to the snapshot's hold gate, the
# counter or sweep bit and the exclusion bit
set pairs {}
for {set bit 0} {$bit < 16} {incr bit} {
  set gate [[lindex $snapshot_data $bit] getInst]
  set source [[net_driver [[lindex $snapshot_data $bit] getNet]] getInst]
  set exclusion [[net_driver [lindex $exclusions $bit]] getInst]
  foreach mux [dict get $spares mux2_1] {
    lappend pairs [list [expr {[distance $mux $gate] + [distance $mux $source] + [distance $mux $exclusion]}] $bit $mux]
  }
}
set page_muxes [lrepeat 16 ""]
set used {}
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair cost bit mux
  if {[lindex $page_muxes $bit] eq "" && $mux ni $used} {
    lset page_muxes $bit $mux
    lappend used $mux
  }
}
dict set spares mux2_1 [lmap mux [dict get $spares mux2_1] {expr {$mux in $used ? [continue] : $mux}}]

# Split the page multiplexers into two groups of 8 by height, each with the BUF4 nearest its middle
set order [lsort -real -index 1 [lmap mux $page_muxes {list $mux [lindex [inst_centre $mux] 1]}]]
set groups [list [lmap entry [lrange $order 0 7] {lindex $entry 0}] [lmap entry [lrange $order 8 15] {lindex $entry 0}]]
set buffers {}
foreach group $groups {
  set middle [lindex $group 3]
  lappend buffers [take buf_4 $middle]
}

# Remember the start: every cell's master and place, and every net's wiring
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set box [$wire getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$wire getLength] [$wire count]]
}
set start_wiring [dict create]
foreach net [$block getNets] {
  dict set start_wiring [$net getName] [wiring $net]
}

# Free the chosen spares' inputs from their tie nets
set touched [dict create]
set new_nets {}
proc touch {net} {
  dict set ::touched [$net getName] $net
}
proc join_pin {iterm net} {
  [$iterm getInst] setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::new_nets $name
  return $net
}
foreach spare [concat $shadow_mux $page_mux $page_muxes $buffers] {
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal]} {
      [$iterm getNet] setDoNotTouch 0
      touch [$iterm getNet]
      $iterm disconnect
    }
  }
}

# Shadow bit: load shift_reg[50] with the shadow, hold otherwise, never reset
set shadow_q [[$shadow_flop findITerm Q] getNet]
join_pin [$shadow_mux findITerm A0] $shadow_q
join_pin [$shadow_mux findITerm A1] [[$shift_bit findITerm Q] getNet]
join_pin [$shadow_mux findITerm S] $shadow_load
set shadow_d [new_net eco_shadow_page_d]
join_pin [$shadow_mux findITerm X] $shadow_d
join_pin [$shadow_flop findITerm D] $shadow_d
set constant_one [new_net eco_shadow_page_reset_n]
join_pin [$constant findITerm Y] $constant_one
join_pin [$shadow_flop findITerm RESET_B] $constant_one

# Page bit: load the shadow bit with the configuration, hold otherwise
set page_q [[$page_flop findITerm Q] getNet]
join_pin [$page_mux findITerm A0] $page_q
join_pin [$page_mux findITerm A1] $shadow_q
join_pin [$page_mux findITerm S] $config_load
set page_d [new_net eco_status_page_d]
join_pin [$page_mux findITerm X] $page_d
join_pin [$page_flop findITerm D] $page_d

# Selects through the two buffers
foreach buffer $buffers group $groups index {0 1} {
  join_pin [$buffer findITerm A] $page_q
  set select [new_net eco_status_page_select_$index]
  join_pin [$buffer findITerm X] $select
  foreach mux $group {
    join_pin [$mux findITerm S] $select
  }
}

# Status bits 49:34: the exclusion in place of the counter or sweep bit on page 1
for {set bit 0} {$bit < 16} {incr bit} {
  set data_pin [lindex $snapshot_data $bit]
  set mux [lindex $page_muxes $bit]
  set data [$data_pin getNet]
  join_pin [$mux findITerm A0] $data
  join_pin [$mux findITerm A1] [lindex $exclusions $bit]
  set status [new_net eco_status_bit_[expr {34 + $bit}]]
  join_pin $data_pin $status
  join_pin [$mux findITerm X] $status
}
foreach spare [concat $shadow_mux $constant $page_mux $page_muxes $buffers] {
  $spare setDoNotTouch 1
}
dict for {name net} $touched {
  if {[string match spare_*_tielo_* $name]} {
    $net setDoNotTouch 1
  }
}

# Write the mapping with distances and fan-outs
set mapping [open $::env(ECO_MAPPING) w]
puts $mapping "function\tspare\tcluster\tserves\tdistance_um"
set ::farthest 0
proc mapped {function spare serves target} {
  puts $::mapping [format "%s\t%s\t%s\t%s\t%.0f" $function [$spare getName] [cluster_of $spare] $serves [distance $spare $target]]
  set ::farthest [expr {max($::farthest, [distance $spare $target])}]
}
mapped "shadow bit (clk_ring, no reset)" $shadow_flop u_ring.shadow_config $shadow_top
mapped "shadow bit hold" $shadow_mux u_ring.shadow_config $shadow_top
mapped "shadow bit reset (constant 1)" $constant "the shadow bit's RESET_B" $shadow_flop
mapped "page bit (clk_core)" $page_flop u_control.cfg_enable $config_top
mapped "page bit hold" $page_mux u_control.cfg_enable $config_top
foreach buffer $buffers group $groups {
  mapped "page select" $buffer "[llength $group] multiplexers" [lindex $group 3]
}
for {set bit 0} {$bit < 16} {incr bit} {
  set gate [[lindex $snapshot_data $bit] getInst]
  mapped "status bit [expr {34 + $bit}]" [lindex $page_muxes $bit] [$gate getName] $gate
}
close $mapping

# Stop on a spare beyond the reach that the spares were spread for (every cell within 334 um of each kind)
if {$farthest > 400} {
  fail 992 [format "a spare stands %.0f um from what it serves, over 400 um" $farthest]
}
set worst_fanout 0
dict for {name net} $touched {
  if {[string match spare_*_tielo_* $name]} {
    continue
  }
  set loads [input_loads $net]
  note "fanout $name $loads"
  set worst_fanout [expr {max($worst_fanout, $loads)}]
  if {$loads > 8} {
    fail 987 "net $name has $loads loads, over the Liberty fanout limit of 8"
  }
}
note "largest fanout of a changed net $worst_fanout"
note "nets changed [dict size $touched] ([llength $new_nets] new): [lsort [dict keys $touched]]"
if {[info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY)} {
  note "plan only: nothing routed"
  close $report
  exit
}

# Take the changed nets' old wiring out
set ::eco_nets {}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend ::eco_nets $net
}

# Hold every other net's wiring: its shapes stand as special wiring while the changed nets are routed
# The router moves routed neighbours and clock trunks to make way, so only special wiring stays where it is.
set held {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [shape_via $shape]
      odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $swire]
}
note "nets held [llength $held]"

# Route the changed nets below Metal5
set_routing_layers -signal Metal2-Metal4
global_route
source $::env(ECO_ROUTE_TCL)
set antennas [check_antennas]
note "antenna_violations $antennas"

# Give the held nets their own wiring back
foreach entry $held {
  lassign $entry net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}

# Check the base layers, the other nets' wiring and the new wiring's layers
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    note "added $name"
    incr changed
  } elseif {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    note "changed $name"
    incr changed
  }
}
if {[dict size $start_cells] != [llength [$block getInsts]]} {
  incr changed
}
note "cells_changed $changed"
set moved 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $touched $name] && [dict get $start_wiring $name] ne [wiring $net]} {
    note "rewired $name"
    incr moved
  }
}
note "other_nets_rewired $moved"
set layers [dict create]
set longest 0
set longest_net ""
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  if {[$wire getLength] > $longest} {
    set longest [$wire getLength]
    set longest_net $name
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [shape_via $shape]
      dict set layers [[$via getBottomLayer] getName] 1
      dict set layers [[$via getTopLayer] getName] 1
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
}
note "layers of the changed nets [lsort [dict keys $layers]]"
note [format "longest changed net %s, %.1f um" $longest_net [expr {$longest / double([$block getDbUnitsPerMicron])}]]
close $report
if {$changed} {
  utl::error FLW 988 "status page eco: $changed cells differ from the start; the change is not in metal alone"
}
if {$moved} {
  utl::error FLW 989 "status page eco: $moved nets that the change does not touch were rewired"
}
if {$antennas} {
  utl::error FLW 990 "status page eco: $antennas antenna violations, and a diode would be a new cell"
}
foreach layer [dict keys $layers] {
  if {$layer in {Metal5 TopMetal1 TopMetal2}} {
    utl::error FLW 991 "status page eco: changed wiring on $layer, which the change is to keep"
  }
}
write_db $::env(ECO_ODB)

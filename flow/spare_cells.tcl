# Spare cells for changes in metal alone

# Hook scripts run inside a procedure, so what the procedures below share is global (::).
source [file join [file dirname [info script]] netlist_walk.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::core_left [expr {[$core xMin] / double($dbu)}]
set ::core_bottom [expr {[$core yMin] / double($dbu)}]
set ::core_right [expr {[$core xMax] / double($dbu)}]
set ::core_top [expr {[$core yMax] / double($dbu)}]

# Cluster contents: master and count, in the order they are set down
set spare_kinds {
  sg13g2_inv_4 1
  sg13g2_buf_4 1
  sg13g2_nand2_2 2
  sg13g2_nor2_2 2
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_xor2_1 1
  sg13g2_xnor2_1 1
  sg13g2_mux2_1 2
}
set spare_flop_master $::env(SCAN_FLOP)
set tie_fanout 8

# Number of clusters, and the weight of distances in the dense zone
set clusters 48
set dense_weight 2.0
# Distances kept, in um
set ::sram_margin 15.0
set ::pin_edge_margin 55.0
set ::gap_margin 60.0
set ::mouth_height 100.0
set ::edge_margin 20.0
set ::east_margin 75.0
# The clusters nearest the ring registers that take a clk_ring flop, and the reach from a clk_core register on the
# ungated branch within which a cluster takes a clk_core flop
set ring_clusters 3
set flop_reach 100.0


# SRAMs: outline and pin edge, by query
set ::srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::srams [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient]]
  }
}
if {[llength $::srams] != 8} {
  utl::error FLW 970 "spare cells: [llength $::srams] SRAMs found, 8 expected"
}

# The store: the mirrored SRAMs; its column gap lies between the west column's east side and the east column's west side
set store [lsearch -all -inline -index 4 $::srams MX]
set store_xs [lsort -real -unique [lmap sram $store {lindex $sram 0}]]
if {[llength $store_xs] != 2} {
  utl::error FLW 971 "spare cells: the store's SRAMs stand in [llength $store_xs] columns, 2 expected"
}
set ::gap_left [lindex [lsearch -inline -real -index 0 $store [lindex $store_xs 0]] 2]
set ::gap_right [lindex $store_xs 1]
set ::store_top [tcl::mathfunc::max {*}[lmap sram $store {lindex $sram 3}]]

proc spare_point_free {x y} {
  if {$x < $::core_left + $::edge_margin || $x > $::core_right - $::east_margin || $y < $::core_bottom + $::edge_margin || $y > $::core_top - $::edge_margin} {
    return 0
  }
  foreach sram $::srams {
    lassign $sram x0 y0 x1 y1 orient
    set below [expr {$orient eq "R0" ? $::pin_edge_margin : $::sram_margin}]
    set above [expr {$orient eq "R0" ? $::sram_margin : $::pin_edge_margin}]
    if {$x > $x0 - $::sram_margin && $x < $x1 + $::sram_margin && $y > $y0 - $below && $y < $y1 + $above} {
      return 0
    }
  }
  if {$x > $::gap_left - $::gap_margin && $x < $::gap_right + $::gap_margin && $y < $::store_top + $::mouth_height} {
    return 0
  }
  return 1
}

# The dense zone: the middle 90% of the control and report registers in x and y
set zone_x {}
set zone_y {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne [[ord::get_db] findMaster $spare_flop_master]} {
    continue
  }
  if {[regexp {^(u_control|u_sequencer|u_ring|u_code|u_back_end\.u_detector|u_back_end\.u_queue)\.} [$inst getName]]} {
    lassign [inst_centre $inst] x y
    lappend zone_x $x
    lappend zone_y $y
  }
}
if {[llength $zone_x] < 100} {
  utl::error FLW 972 "spare cells: only [llength $zone_x] control and report registers found"
}
proc spare_percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
set zone [list [spare_percentile $zone_x 0.05] [spare_percentile $zone_y 0.05] [spare_percentile $zone_x 0.95] [spare_percentile $zone_y 0.95]]
puts [format "spare cells: dense zone %.0f %.0f to %.0f %.0f um, from %d registers" {*}$zone [llength $zone_x]]

# Cluster places: farthest first over the standard cells
# Each new cluster goes to the free place nearest the cell that is then farthest from every cluster, with distances
# inside the dense zone counted double, so that clusters stand about twice as close there. Free places are the centres
# of placed cells outside the kept distances, so clusters stand among logic. The first goes nearest the cells' centroid.
set ::cell_x {}
set ::cell_y {}
set ::cell_weight {}
set ::free_x {}
set ::free_y {}
lassign $zone zx0 zy0 zx1 zy1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [inst_centre $inst] x y
  lappend ::cell_x $x
  lappend ::cell_y $y
  lappend ::cell_weight [expr {$x >= $zx0 && $x <= $zx1 && $y >= $zy0 && $y <= $zy1 ? $dense_weight : 1.0}]
  if {[spare_point_free $x $y]} {
    lappend ::free_x $x
    lappend ::free_y $y
  }
}
proc spare_nearest_free {x y} {
  set best 0
  set distance 1e12
  set index 0
  foreach fx $::free_x fy $::free_y {
    set d [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $index
    }
    incr index
  }
  return [list [lindex $::free_x $best] [lindex $::free_y $best]]
}
set count_cells [llength $::cell_x]
set mean_x [expr {[tcl::mathop::+ {*}$::cell_x] / $count_cells}]
set mean_y [expr {[tcl::mathop::+ {*}$::cell_y] / $count_cells}]
set ::points [list [spare_nearest_free $mean_x $mean_y]]
set reach [lrepeat $count_cells 1e12]
while {1} {
  lassign [lindex $::points end] px py
  set farthest 0
  set far_index 0
  set index 0
  set updated {}
  foreach x $::cell_x y $::cell_y weight $::cell_weight old $reach {
    set d [expr {min($old, $weight * (abs($x - $px) + abs($y - $py)))}]
    lappend updated $d
    if {$d > $farthest} {
      set farthest $d
      set far_index $index
    }
    incr index
  }
  set reach $updated
  if {[llength $::points] == $clusters} {
    break
  }
  # A farthest cell whose nearest free place is already a cluster's counts as served, so no place is taken twice
  set place [spare_nearest_free [lindex $::cell_x $far_index] [lindex $::cell_y $far_index]]
  while {$place in $::points} {
    lset reach $far_index 0.0
    set farthest 0
    set index 0
    foreach d $reach {
      if {$d > $farthest} {
        set farthest $d
        set far_index $index
      }
      incr index
    }
    set place [spare_nearest_free [lindex $::cell_x $far_index] [lindex $::cell_y $far_index]]
  }
  lappend ::points $place
}
puts [format "spare cells: %d cluster places, largest weighted distance from a placed cell %.0f um" [llength $::points] $farthest]

# Registers by clock domain, for the flops' reset and scan enable, and the ring's centroid
proc spare_driver_master {net} {
  set driver [net_driver $net]
  return [expr {$driver eq "" ? "" : [[[$driver getInst] getMaster] getName]}]
}
set registers [dict create clk_core {} clk_ring {}]
set flop_master [[ord::get_db] findMaster $spare_flop_master]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $flop_master} {
    continue
  }
  set reset [[$inst findITerm RESET_B] getNet]
  if {$reset eq "NULL" || [string match sg13g2_tie* [spare_driver_master $reset]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {[dict exists $registers $port]} {
    dict lappend registers $port [list {*}[inst_centre $inst] $inst]
  }
}
# Registers on clk_core's ungated branch: their clock pin is on the port's own net
set ungated {}
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  if {[$iterm getInst] ne "NULL" && [[$iterm getInst] getMaster] eq $flop_master} {
    lappend ungated [inst_centre [$iterm getInst]]
  }
}
if {![llength $ungated]} {
  utl::error FLW 975 "spare cells: no register on clk_core's ungated branch"
}
foreach port {clk_core clk_ring} {
  if {![llength [dict get $registers $port]]} {
    utl::error FLW 973 "spare cells: no register with a reset on $port"
  }
}
proc spare_nearest {items x y} {
  set best ""
  set distance 1e12
  foreach item $items {
    set d [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
    if {$d < $distance} {
      set distance $d
      set best [lindex $item 2]
    }
  }
  return $best
}
set ring_items [dict get $registers clk_ring]
set ring_x [expr {[tcl::mathop::+ {*}[lmap item $ring_items {lindex $item 0}]] / [llength $ring_items]}]
set ring_y [expr {[tcl::mathop::+ {*}[lmap item $ring_items {lindex $item 1}]] / [llength $ring_items]}]
set by_ring_distance [lsort -real -index 0 [lmap point $::points {list [expr {abs([lindex $point 0] - $ring_x) + abs([lindex $point 1] - $ring_y)}] $point}]]
set ring_points [lmap item [lrange $by_ring_distance 0 [expr {$ring_clusters - 1}]] {lindex $item 1}]

# Set the clusters down
set site_width 0.48
set row_height 3.78
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set cluster 0
set flops 0
set count [dict create]
set area 0.0
set protected {}
foreach point [lsort -real -index 1 [lsort -real -index 0 $::points]] {
  lassign $point px py
  set domain [expr {$point in $ring_points ? "clk_ring" : "clk_core"}]
  # A clk_core flop only where the ungated branch already runs
  set with_flop [expr {$domain eq "clk_ring"}]
  foreach place $ungated {
    if {abs([lindex $place 0] - $px) + abs([lindex $place 1] - $py) <= $flop_reach} {
      set with_flop 1
      break
    }
  }
  # The cells stand in two rows from the point, the flop last
  set cells {}
  foreach {master_name number} $spare_kinds {
    for {set index 0} {$index < $number} {incr index} {
      lappend cells $master_name
    }
  }
  set x $px
  set row 0
  set made {}
  set tied {}
  if {$with_flop} {
    lappend cells $spare_flop_master
    incr flops
  }
  foreach master_name $cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 974 "spare cells: no master $master_name"
    }
    set kind [string map {sg13g2_ ""} $master_name]
    if {$master_name eq $spare_flop_master} {
      append kind _$domain
    }
    set name "spare_${cluster}_${kind}_[llength $made]"
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round(($py + $row * $row_height) * $dbu)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [$master getWidth] / double($dbu)}]
    if {$x - $px > 34.0 && $row == 0} {
      set x $px
      set row 1
    }
    lappend made $inst
    dict incr count $master_name
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    # Leave the flop without do-not-touch, which would stop the tree builder. Chain stitching, which runs next, joins its
    # scan input and output.
    if {$master_name eq $spare_flop_master} {
      [$inst findITerm CLK] connect [[$block findBTerm $domain] getNet]
      set neighbour [spare_nearest [dict get $registers $domain] $px $py]
      [$inst findITerm RESET_B] connect [[$neighbour findITerm RESET_B] getNet]
      [$inst findITerm SCE] connect [[$neighbour findITerm SCE] getNet]
      lappend tied [$inst findITerm D]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend tied $iterm
        }
      }
      lappend protected $inst
    }
  }
  # Tie cells of the cluster, beside its first cell
  for {set first 0} {$first < [llength $tied]} {incr first $tie_fanout} {
    set name "spare_${cluster}_tielo_[expr {$first / $tie_fanout}]"
    set tie [odb::dbInst_create $block $tie_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $tied $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $tie setLocation [expr {round(($px - ($first / $tie_fanout + 1) * 1.92) * $dbu)}] [expr {round($py * $dbu)}]
    $tie setPlacementStatus PLACED
    dict incr count sg13g2_tielo
    set area [expr {$area + [$tie_master getWidth] * [$tie_master getHeight] / double($dbu) / $dbu}]
    lappend protected $tie $net
  }
  incr cluster
}
foreach object $protected {
  $object setDoNotTouch 1
}
global_connect
puts [format "spare cells: %d clusters, %d with a flop (%d on clk_ring), %.1f um2" $cluster $flops $ring_clusters $area]
dict for {master number} $count {
  puts "spare cells: $number $master"
}

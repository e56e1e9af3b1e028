# SRAM clock branch and repair after the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Branch cells
# The root stands at the clock pin. It drives the leaves of the north SRAMs and a spine down the gap between the store's columns.
# Each leaf stands 45 um off its SRAM's pin edge, clear of the capture band and the pin halo.
set spine_master [[ord::get_db] findMaster sg13g2_buf_16]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set leaf_offset 45.0
set ::branch_cells 0

# Add a branch buffer at a point in microns and return the net it drives
proc add_buffer {master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master sram_clock_buffer$::branch_cells]
  set output [odb::dbNet_create $block sram_clock$::branch_cells]
  incr ::branch_cells
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Start at the root net of clk_core
set root_pin [$block findBTerm clk_core]
set root_box [$root_pin getBBox]
set root_x [expr {[$root_box xMin] / double($dbu)}]
set root_y [expr {[$root_box yMin] / double($dbu) - 20.0}]
set root [add_buffer $spine_master $root_x $root_y [$root_pin getNet]]

# Sort the SRAMs into the north ones and the store's rows
set north {}
set rows [dict create]
foreach entry $::sram_clock_pins {
  set sram [$block findInst [lindex $entry 0]]
  set box [[$sram findITerm A_CLK] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {[$sram getOrient] eq "R0"} {
    lappend north [list $sram $x [expr {[[$sram getBBox] yMin] / double($dbu) - $leaf_offset}]]
  } else {
    set y [expr {[[$sram getBBox] yMax] / double($dbu) + $leaf_offset}]
    dict lappend rows $y [list $sram $x $y]
  }
}

# Hang each SRAM on a leaf
proc add_leaf {master entry input} {
  lassign $entry sram x y
  set net [add_buffer $master $x $y $input]
  [$sram findITerm A_CLK] connect $net
}
foreach entry $north {
  add_leaf $leaf_master $entry $root
}

# Run the spine down the gap to the store's middle row, whose stage drives every leaf of the store
# One stage for all rows keeps the store's SRAMs alike; a stage per row added about 0.2 ns to each row below.
# Repeaters stand 600 um apart, since each stage costs more than the wire it saves at 400 um.
set entries [concat {*}[dict values $rows]]
set gap_x [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
set row_ys [lsort -real [dict keys $rows]]
set hub_y [lindex $row_ys [expr {[llength $row_ys] / 2}]]
set spine $root
set spine_y $root_y
while {$spine_y - $hub_y > 800.0} {
  set spine_y [expr {$spine_y - 600.0}]
  set spine [add_buffer $spine_master $gap_x $spine_y $spine]
}
set hub [add_buffer $spine_master $gap_x $hub_y $spine]
foreach entry $entries {
  add_leaf $leaf_master $entry $hub
}

# Connect the supplies of the new cells
global_connect
puts "clock tree: SRAM branch of $::branch_cells buffers"

# Buffer the scan ports that the chains were stitched to
# Ports get their buffers before placement, when scan_in and scan_out still had no loads and no driver.
set scan_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set scan_buffers 0
foreach port [$block getBTerms] {
  if {![string match scan_in* [$port getName]] && ![string match scan_out* [$port getName]]} {
    continue
  }
  set net [$port getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {!$direct} {
    continue
  }
  set buffer [odb::dbInst_create $block $scan_buffer scan_port_buffer$scan_buffers]
  set inner [odb::dbNet_create $block scan_port_net$scan_buffers]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }
  set box [$port getBBox]
  $buffer setLocation [expr {min(max([$box xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - 10000)}] \
    [expr {min(max([$box yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - 10000)}]
  $buffer setPlacementStatus PLACED
  incr scan_buffers
}
global_connect
puts "clock tree: $scan_buffers scan ports buffered"

# Time against the tree
# Port budgets follow the registers' mean clock arrival, so the constraints are read again now that the tree stands.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Order the scan chains again by the tree's leaves (SCAN_REORDER = 0 keeps the placement's order)
if {$::env(SCAN_REORDER)} {
  source [file join [file dirname [info script]] scan_reorder.tcl]
}

# Buffer scan_en and the new branch
repair_design_helper

# Repair setup, then hold at both corners
repair_timing_helper -setup
repair_timing_helper -hold

# Repair hold into the SRAM inputs once more, with the estimate's optimism there in hand
# Estimated wires put the SRAM data inputs up to 0.13 ns safer than the routed ones. Left to the routed repair, the write
# data of one draw needed 632 hold buffers there, and that round was undone whole because it overloaded six pins.
set sram_clocks [lmap entry $::sram_clock_pins {get_pins [lindex $entry 0]/A_CLK}]
set_clock_uncertainty -hold [expr {0.05 + 0.13}] $sram_clocks
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
unset_clock_uncertainty -hold $sram_clocks

# Legalize the tree, the branch and the repairs
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

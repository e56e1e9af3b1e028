# Floorplan and scan check

set failures 0
proc check {ok text} {
  if {$ok} {
    puts "check: ok   $text"
  } else {
    puts "check: FAIL $text"
    incr ::failures
  }
}

# Read the flow's settings
set settings [dict create]
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

# Read the placed design
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Core from the rows
set rows [$block getRows]
set core_left [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] xMin}]]
set core_bottom [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set core_right [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] xMax}]]
set core_top [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]
set core_width [um [expr {$core_right - $core_left}]]
set core_height [um [expr {$core_top - $core_bottom}]]
set die [$block getDieArea]
set row_height [um [[[lindex $rows 0] getBBox] dy]]

# Utilization at the start, from the floorplan's cells
set cell_area 0.0
set in_components 0
set floorplan [open $::env(FLOORPLAN_DEF)]
while {[gets $floorplan line] >= 0} {
  if {[regexp {^COMPONENTS} $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
close $floorplan
set target [dict get $settings CORE_TARGET_UTILIZATION]
set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
# Report the start utilization without a limit. The outline is frozen, so it follows the cell area of each netlist.
puts [format "check: info utilization at the start %.1f%%, outline set at %s%%" $utilization $target]
set aspect [expr {$core_width / $core_height}]
check [expr {abs($aspect / [dict get $settings CORE_TARGET_ASPECT] - 1) <= 0.01}] [format "core %.1f x %.1f um, aspect %.3f" $core_width $core_height $aspect]

# Outline fixed at RTL freeze, to less than one grid step
# The frozen values come from the settings file alone, so an override given to make can't move the layout and its reference together.
lassign [dict get $settings FROZEN_CORE_UM] frozen_core_width frozen_core_height
lassign [dict get $settings FROZEN_DIE_UM] frozen_die_width frozen_die_height
set site_width [um [[[lindex $rows 0] getSite] getWidth]]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
proc on_outline {width height frozen_width frozen_height} {
  expr {abs($width - $frozen_width) < $::site_width - 0.001 && abs($height - $frozen_height) < $::row_height - 0.001}
}
check [on_outline $core_width $core_height $frozen_core_width $frozen_core_height] \
  [format "core %.2f x %.2f um, frozen %.2f x %.2f, grid %.2f x %.2f" $core_width $core_height $frozen_core_width $frozen_core_height $site_width $row_height]
check [on_outline $die_width $die_height $frozen_die_width $frozen_die_height] \
  [format "die %.2f x %.2f um, frozen %.2f x %.2f, grid %.2f x %.2f" $die_width $die_height $frozen_die_width $frozen_die_height $site_width $row_height]

# Find the SRAMs
set sram_name [dict get $settings SRAM]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_name} {
    lappend srams $inst
  }
}
check [expr {[llength $srams] == 8}] "[llength $srams] SRAMs"
proc sram {pattern} {
  foreach inst $::srams {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  check 0 "no SRAM matches $pattern"
  return $::srams
}
proc box {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Sample buffers in one row at the north edge, pins down, antenna 0 west
set buffer0 [sram *buffer0*u_macro]
set buffer1 [sram *buffer1*u_macro]
lassign [box $buffer0] west_left west_bottom west_right west_top
lassign [box $buffer1] east_left east_bottom east_right east_top
foreach inst [list $buffer0 $buffer1] top [list $west_top $east_top] {
  check [expr {[$inst getOrient] eq "R0"}] "[$inst getName] is [$inst getOrient], pins facing down"
  check [expr {[um $core_top] - $top < $row_height}] "[$inst getName] at the north edge"
}
check [expr {$west_right <= $east_left && $west_bottom == $east_bottom}] "sample buffers in one row, antenna 0 west"
set gap [expr {$east_left - $west_right}]
check [expr {$gap >= 150.0}] [format "north pin gap %.1f um" $gap]

# Energy store in three rows of two at the south edge, pins up
set row_bottoms {}
foreach bin {0 1 2} {
  set west [sram "*ram[expr {2 * $bin}]*u_macro"]
  set east [sram "*ram[expr {2 * $bin + 1}]*u_macro"]
  lassign [box $west] left bottom right top
  lassign [box $east] left1 bottom1 right1 top1
  check [expr {[$west getOrient] eq "MX" && [$east getOrient] eq "MX"}] "bin $bin SRAMs mirrored, pins facing up"
  check [expr {$bottom == $bottom1 && $right <= $left1}] "bin $bin SRAMs side by side, signature bit 3 low on the west"
  set column_gap [expr {$left1 - $right}]
  check [expr {$column_gap >= 115.0}] [format "bin %d column gap %.1f um" $bin $column_gap]
  lappend row_bottoms $bottom
}
lassign $row_bottoms top_row middle_row bottom_row

# Keep-out on the gap side of each store SRAM
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard [$blockage getBBox]
  }
}
foreach ram {0 1 2 3 4 5} {
  set inst [sram "*ram${ram}*u_macro"]
  lassign [box $inst] left bottom right top
  set width 0.0
  foreach blockage $hard {
    set spans [expr {[um [$blockage yMin]] <= $bottom + 0.01 && [um [$blockage yMax]] >= $top - 0.01}]
    if {$ram % 2 == 0 && $spans && abs([um [$blockage xMin]] - $right) < 0.01} {
      set width [expr {max($width, [um [$blockage getDX]])}]
    }
    if {$ram % 2 == 1 && $spans && abs([um [$blockage xMax]] - $left) < 0.01} {
      set width [expr {max($width, [um [$blockage getDX]])}]
    }
  }
  check [expr {$width >= 14.0 - 0.01}] [format "[$inst getName] keeps %.1f um free of cells on its gap side" $width]
}
set sram_height [lindex [box $buffer0] 3]
set sram_height [expr {$sram_height - [lindex [box $buffer0] 1]}]
check [expr {$bottom_row - [um $core_bottom] < $row_height}] "bin 2 at the south edge"
foreach upper [list $middle_row $top_row] lower [list $bottom_row $middle_row] {
  set channel [expr {$upper - $lower - $sram_height}]
  check [expr {$channel >= 115.0}] [format "channel of %.1f um above the row at %.1f um" $channel $lower]
}

# Halo on the pin edge: a band for the capture registers, then a soft blockage, 40 um in all
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
foreach inst $srams {
  lassign [box $inst] left bottom right top
  set facing_down [expr {[$inst getOrient] eq "R0"}]
  set pin_edge [expr {$facing_down ? $bottom : $top}]
  # Depth of a box from the pin edge, if it spans the SRAM and starts at the given depth
  # The band may be cut into slices along the edge; together they must span the SRAM
  set band_depth 40.0
  set covered 0.0
  set members 0
  set outside 0
  foreach region [$block getRegions] {
    foreach area [$region getBoundaries] {
      set near [expr {$facing_down ? $pin_edge - [um [$area yMax]] : [um [$area yMin]] - $pin_edge}]
      set far [expr {$facing_down ? $pin_edge - [um [$area yMin]] : [um [$area yMax]] - $pin_edge}]
      if {[um [$area xMin]] >= $left - 0.01 && [um [$area xMax]] <= $right + 0.01 && abs($near) < 0.01} {
        set band_depth [expr {min($band_depth, $far)}]
        set covered [expr {$covered + [um [$area getDX]]}]
        foreach member [$region getRegionInsts] {
          incr members
          set cell [$member getBBox]
          if {[$cell xMin] < [$area xMin] || [$cell xMax] > [$area xMax] || [$cell yMin] < [$area yMin] || [$cell yMax] > [$area yMax]} {
            incr outside
          }
        }
      }
    }
  }
  if {$covered < $right - $left - 0.01} {
    set band_depth 0.0
  }
  set depth $band_depth
  foreach blockage $soft {
    set near [expr {$facing_down ? $pin_edge - [um [$blockage yMax]] : [um [$blockage yMin]] - $pin_edge}]
    set far [expr {$facing_down ? $pin_edge - [um [$blockage yMin]] : [um [$blockage yMax]] - $pin_edge}]
    if {[um [$blockage xMin]] <= $left && [um [$blockage xMax]] >= $right && abs($near - $band_depth) < 0.01} {
      set depth [expr {max($depth, $far)}]
    }
  }
  check [expr {$depth >= 40.0 - 0.01}] [format "[$inst getName] keeps a %.0f um halo on its pin edge, %.0f um of it for capture registers" $depth $band_depth]
  check [expr {$members > 0 && $outside == 0}] "[$inst getName] has $members capture cells at its read pins, $outside outside their band"
  set crossed 0
  foreach row $rows {
    set box [$row getBBox]
    if {[um [$box xMin]] < $right && [um [$box xMax]] > $left && [um [$box yMin]] < $top && [um [$box yMax]] > $bottom} {
      incr crossed
    }
  }
  check [expr {$crossed == 0}] "no row under [$inst getName]"
}
set inside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach sram $srams {
    set other [$sram getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      incr inside
    }
  }
}
check [expr {$inside == 0}] "$inside cells over the SRAMs"

# Pins by edge, on signal layers
set layers {Metal2 Metal3 Metal4 Metal5}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match s_axis_* $name]} {
    set edge west
  } elseif {[string match report_* $name]} {
    set edge east
  } else {
    set edge north
  }
  set placed_edge none
  set layer none
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[$shape xMin] == [$die xMin]} {
        set placed_edge west
      } elseif {[$shape xMax] == [$die xMax]} {
        set placed_edge east
      } elseif {[$shape yMax] == [$die yMax]} {
        set placed_edge north
      } elseif {[$shape yMin] == [$die yMin]} {
        set placed_edge south
      }
      if {$edge eq "north" && ([um [$shape xMin]] < $west_right || [um [$shape xMax]] > $east_left)} {
        set placed_edge "north over an SRAM"
      }
    }
  }
  if {$placed_edge ne $edge || $layer ni $layers} {
    check 0 "pin $name on $placed_edge $layer, wanted $edge"
  }
}
check 1 "pins checked by edge and layer"

# Report queue's output stage beside the east pins
set stage 0
set farthest 0.0
foreach inst [$block getInsts] {
  if {![regexp {^u_back_end\.u_queue\.(head_data|head_valid|report_data|report_valid|read_pointer)} [$inst getName]]} {
    continue
  }
  incr stage
  set farthest [expr {max($farthest, [um [expr {$core_right - [[$inst getBBox] xMin]}]])}]
}
check [expr {$stage > 0 && $farthest <= 60.0}] [format "%d registers of the report stage, the farthest %.1f um from the east edge" $stage $farthest]

# Routing layers and the grid
set min_layer [dict get $settings MIN_ROUTING_LAYER]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
set allowed [concat $layers TopMetal1]
check [expr {$min_layer eq "Metal2" && $max_layer in $allowed}] "routing layers $min_layer to $max_layer, TopMetal1 at most"
set on_top 0
set supply_pins {}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        set names [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
      } else {
        set names [list [[$shape getTechLayer] getName]]
      }
      if {"TopMetal2" in $names || "TopVia2" in $names} {
        incr on_top
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict lappend supply_pins [$bterm getName] [[$shape getTechLayer] getName]
      }
      if {[[$shape getTechLayer] getName] eq "TopMetal2"} {
        incr on_top
      }
    }
  }
}
check [expr {$on_top == 0}] "$on_top shapes on TopMetal2"
foreach net {VDD VSS} {
  set pin_layers [lsort -unique [expr {[dict exists $supply_pins $net] ? [dict get $supply_pins $net] : {}}]]
  check [expr {$pin_layers eq "TopMetal1"}] "$net pins on $pin_layers"
}

# Scan: every flop replaced
set scan_flop [dict get $settings SCAN_FLOP]
set flops {}
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $scan_flop} {
    lappend flops $inst
  } elseif {[string match {*df*} [$master getName]]} {
    incr plain
  }
}
check [expr {$plain == 0}] "[llength $flops] flops are $scan_flop, $plain are not"

# Follow a net through buffers and inverters to its loads, as kind, object and inversions
proc loads {net {inversions 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_inv_*} $master]} {
      set output [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[loads $output [expr {$inversions + [string match *inv* $master]}]]
      }
    } else {
      lappend found [list pin $iterm [expr {$inversions % 2}]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port $bterm [expr {$inversions % 2}]]
  }
  return $found
}

# The clock port behind a clock pin (clock_port), shared with the layout hooks
source [file join [file dirname [info script]] .. flow netlist_walk.tcl]

# Scan enable on every flop
set scan_enable [[$block findBTerm scan_en] getNet]
set enabled 0
foreach load [loads $scan_enable] {
  lassign $load kind load inverted
  if {$kind eq "pin" && !$inverted && [[$load getMTerm] getName] eq "SCE" && [[$load getInst] getMaster] eq [[lindex $flops 0] getMaster]} {
    incr enabled
  }
}
check [expr {$enabled == [llength $flops]}] "scan_en reaches $enabled of [llength $flops] flops"

# Trace the eight chains
set in_chain [dict create]
foreach index {0 1 2 3 4 5 6 7} {
  set wanted [expr {$index < 7 ? "clk_core" : "clk_ring"}]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set domains {}
  set previous ""
  set ended 0
  set broken ""
  while {$net ne "NULL" && $broken eq ""} {
    set next {}
    foreach load [loads $net] {
      lassign $load kind load inverted
      if {$kind eq "port"} {
        if {[$load getName] eq "scan_out\[$index\]" && !$inverted} {
          set ended 1
        }
      } elseif {[[$load getMTerm] getName] eq "SCD"} {
        if {$inverted} {
          set broken "an inverted scan path into [[$load getInst] getName]"
        }
        lappend next [$load getInst]
      }
    }
    if {$ended} {
      break
    }
    if {[llength $next] != 1} {
      set broken "[llength $next] scan loads after [expr {$previous eq {} ? {scan_in} : [$previous getName]}]"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $in_chain $flop]} {
      set broken "[$flop getName] is in two chains"
      break
    }
    dict set in_chain $flop $index
    lappend domains [clock_port [[$flop findITerm CLK] getNet]]
    # A synchronizer's first stage must be followed by its second stage
    if {$previous ne "" && [string match *stage1* [$previous getName]]} {
      set follows [expr {[[$flop findITerm D] getNet] eq [[$previous findITerm Q] getNet]}]
      if {!$follows} {
        set broken "[$previous getName] is followed by [$flop getName]"
      }
    }
    set previous $flop
    incr length
    set net [[$flop findITerm Q] getNet]
  }
  if {$broken eq "" && !$ended} {
    set broken "no path to scan_out\[$index\]"
  }
  if {$broken eq "" && [string match *stage1* [$previous getName]]} {
    set broken "ends on the first stage [$previous getName]"
  }
  set domains [lsort -unique $domains]
  check [expr {$broken eq "" && $domains eq $wanted}] "chain $index: $length flops on $domains $broken"
}
check [expr {[dict size $in_chain] == [llength $flops]}] "[dict size $in_chain] of [llength $flops] flops in chains"

puts "check: $failures failures"
if {$failures} {
  exit 1
}

# Core reset tree built from the placement

set block [ord::get_db_block]

# Largest group that one buffer drives, and the buffer for each level from the leaves up
# Size the levels so that no tree net needs repair, since repair leaves the tree as built. Each stage's electrical
# report lists any net that would.
set ::reset_tree_fanout 8
set reset_tree_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set reset_tree_root_master sg13g2_buf_16

proc reset_tree_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split items {x y payload} into groups of at most the fanout, each cut across the wider side at the median
proc reset_tree_split {items} {
  if {[llength $items] <= $::reset_tree_fanout} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [reset_tree_split [lrange $sorted 0 [expr {$half - 1}]]] [reset_tree_split [lrange $sorted $half end]]]
}

# The root: the bypass gate whose input is the synchronizer's last stage and whose output reaches reset pins
set stage2 [$block findInst {u_reset_core.stage2$_DFF_P_}]
if {$stage2 eq "NULL"} {
  utl::error FLW 960 "reset tree: the core reset synchronizer's last stage u_reset_core.stage2 is missing"
}
proc reset_tree_is_buffer {inst} {
  return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}

# Loads of a net behind its buffers, and the buffers and nets on the way
proc reset_tree_walk {net loads_var buffers_var nets_var} {
  upvar 1 $loads_var loads $buffers_var buffers $nets_var nets
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[reset_tree_is_buffer $inst]} {
      lappend buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
          reset_tree_walk [$output getNet] loads buffers nets
        }
      }
    } else {
      lappend loads $iterm
    }
  }
}

set root_gate NULL
set root_net NULL
foreach iterm [[[$stage2 findITerm Q] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || $inst eq $stage2 || [[$inst getMaster] findMTerm RESET_B] ne "NULL"} {
    continue
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set loads {}
    set buffers {}
    set nets {}
    reset_tree_walk [$output getNet] loads buffers nets
    set resets [llength [lsearch -all -inline [lmap load $loads {[$load getMTerm] getName}] RESET_B]]
    if {$resets > 1000} {
      if {$root_gate ne "NULL"} {
        utl::error FLW 961 "reset tree: two gates after u_reset_core.stage2 drive reset pins"
      }
      set root_gate $inst
      set root_net [$output getNet]
      set tree_loads $loads
      set old_buffers $buffers
      set old_nets $nets
    }
  }
}
if {$root_gate eq "NULL"} {
  utl::error FLW 962 "reset tree: no gate after u_reset_core.stage2 drives more than 1,000 reset pins"
}
set reset_pins [llength [lsearch -all -inline [lmap load $tree_loads {[$load getMTerm] getName}] RESET_B]]
puts "reset tree: [$root_gate getName] drives [llength $tree_loads] loads ($reset_pins reset pins) through [llength $old_buffers] buffers"

# Macro outlines, which no buffer may be placed on
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core [$block getCoreArea]
proc reset_tree_spot {x y macro_boxes core} {
  # Move a point off any macro to the nearest side that lies in the core
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set margin 2000
      set choices {}
      if {$x0 - $margin > [$core xMin]} { lappend choices [list [expr {$x - $x0 + $margin}] [expr {$x0 - $margin}] $y] }
      if {$x1 + $margin < [$core xMax]} { lappend choices [list [expr {$x1 - $x + $margin}] [expr {$x1 + $margin}] $y] }
      if {$y0 - $margin > [$core yMin]} { lappend choices [list [expr {$y - $y0 + $margin}] $x [expr {$y0 - $margin}]] }
      if {$y1 + $margin < [$core yMax]} { lappend choices [list [expr {$y1 - $y + $margin}] $x [expr {$y1 + $margin}]] }
      lassign [lindex [lsort -integer -index 0 $choices] 0] distance x y
    }
  }
  return [list $x $y]
}

# Take the old buffers out and free the loads
foreach load $tree_loads {
  $load disconnect
}
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  odb::dbNet_destroy $net
}

# Build the levels from the leaves up
set items {}
foreach load $tree_loads {
  lassign [reset_tree_center [$load getInst]] x y
  lappend items [list $x $y $load]
}
set level 0
set added 0
set tree_objects {}
while {$level == 0 || [llength $items] > $::reset_tree_fanout} {
  set master [[ord::get_db] findMaster [lindex $reset_tree_masters [expr {min($level, [llength $reset_tree_masters] - 1)}]]]
  set next {}
  set index 0
  foreach group [reset_tree_split $items] {
    set sx 0
    set sy 0
    foreach item $group {
      set sx [expr {$sx + [lindex $item 0]}]
      set sy [expr {$sy + [lindex $item 1]}]
    }
    lassign [reset_tree_spot [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}] $macro_boxes $core] x y
    set name "reset_tree_${level}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType SIGNAL
    [$buffer findITerm X] connect $net
    foreach item $group {
      [lindex $item 2] connect $net
    }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend tree_objects $buffer $net
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
    incr added
  }
  puts "reset tree: level $level, [llength $next] [$master getName]"
  set items $next
  incr level
}

# Root buffer beside the bypass gate
set master [[ord::get_db] findMaster $reset_tree_root_master]
set root [odb::dbInst_create $block $master reset_tree_root]
[$root findITerm A] connect $root_net
set net [odb::dbNet_create $block reset_tree_root_net]
$net setSigType SIGNAL
[$root findITerm X] connect $net
foreach item $items {
  [lindex $item 2] connect $net
}
lassign [reset_tree_center $root_gate] x y
$root setLocation $x $y
$root setPlacementStatus PLACED
lappend tree_objects $root $net $root_net
# Mark the tree do-not-touch, because repair rebuilt an unprotected one into chains again (20 deep). Legalization still
# moves the buffers.
foreach object $tree_objects {
  $object setDoNotTouch 1
}
incr added
# Join the new buffers to the supplies, as the grid's connection rules say
global_connect
puts "reset tree: [expr {$level + 1}] levels, $added buffers in place of [llength $old_buffers]"

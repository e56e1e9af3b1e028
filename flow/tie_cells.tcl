# Tie cells by load group

# Give each group of up to eight constant loads a tie cell of its own
# Synthesis drives all constants from one cell of each kind through trees of buffers and inverter pairs, and the resizer
# later replaced them with a tie cell for every load: 1,650 cells, nearly all on SRAM pins (A_BM, A_BIST_*, A_DLY).
# Here the trees are taken out, and the loads along one SRAM edge share a cell, within the library's fanout limit of 8.
# The groups are marked dont_touch, since the resizer otherwise splits every tie net again.
# A group spans at most two bit pitches of the SRAM edge (22 um), because longer tie nets ran along the pin row, where
# the routing cells that the SRAM cuts part-way have least room, and global routing overflowed at the store's corners.
set block [ord::get_db_block]
set group_size 8
set group_span 22.0
set dbu [$block getDbUnitsPerMicron]
set low_master [[ord::get_db] findMaster sg13g2_tielo]
set high_master [[ord::get_db] findMaster sg13g2_tiehi]

# Collect the constant loads behind a net, with their level, and the cells of the tree
proc constant_loads {net level} {
  if {[llength [$net getBTerms]]} {
    lappend ::constant_ports [list $level $net]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      lappend ::tree_cells $inst
      set next [expr {[string match sg13g2_inv_* $master] ? !$level : $level}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          constant_loads [$output getNet] $next
        }
      }
    } else {
      set key [expr {[[$inst getMaster] isBlock] ? [$inst getName] : "cells"}]
      lappend ::constant_loads [list $level $key [[[$iterm getMTerm] getBBox] xMin] [$inst getName] $iterm]
    }
  }
}

set ::constant_loads {}
set ::constant_ports {}
set ::tree_cells {}
set ties {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $low_master || $master eq $high_master} {
    lappend ties $inst
  }
}
foreach tie $ties {
  foreach output [$tie getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      constant_loads [$output getNet] [expr {[$tie getMaster] eq $high_master}]
    }
  }
}

# Take out the old cells and the nets they drove
foreach load $::constant_loads {
  [lindex $load 4] disconnect
}
foreach inst [concat $ties [lsort -unique $::tree_cells]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}

# Tie each constant output port through a cell of its own, which scan stitching replaces
set made 0
foreach port $::constant_ports {
  lassign $port level net
  set master [expr {$level ? $high_master : $low_master}]
  set cell [odb::dbInst_create $block $master tie_$made]
  [$cell findITerm [expr {$level ? "L_HI" : "L_LO"}]] connect $net
  incr made
}

# Hang each group on a new tie cell, in order along the SRAM edge
set loads [lsort -index 1 [lsort -integer -index 2 [lsort -index 3 $::constant_loads]]]
set loads [lsort -integer -index 0 $loads]
set group ""
set count 0
set groups {}
foreach load $loads {
  lassign $load level key position name iterm
  if {"$level $key" ne $group || $count == $group_size || ($key ne "cells" && $position - $group_start > $group_span * $dbu)} {
    set group_start $position
    set master [expr {$level ? $high_master : $low_master}]
    set cell [odb::dbInst_create $block $master tie_$made]
    set net [odb::dbNet_create $block tie_net_$made]
    [$cell findITerm [expr {$level ? "L_HI" : "L_LO"}]] connect $net
    lappend groups $cell $net
    set group "$level $key"
    set count 0
    incr made
  }
  $iterm connect $net
  incr count
}
foreach object $groups {
  $object setDoNotTouch 1
}
puts "ties: [llength $::constant_loads] constant loads and [llength $::constant_ports] ports on $made tie cells, [llength [lsort -unique $::tree_cells]] buffers and inverters taken out"

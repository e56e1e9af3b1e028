# Scan chain stitching

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]
# Chains 0 to 6 run on clk_core and chain 7 on clk_ring
set core_chains 7

source [file join [file dirname [info script]] netlist_walk.tcl]

proc is_buffer {inst} {
  return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the flops by domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $scan_master} {
    continue
  }
  set root [clock_port [[$inst findITerm CLK] getNet]]
  if {$root ni {clk_core clk_ring}} {
    utl::error FLW 911 "[$inst getName] is clocked from '$root', not from clk_core or clk_ring"
  }
  dict lappend domains $root $inst
}

# Link flops that already form a shift
# A flop whose output goes only to the next flop's data pin is followed by that flop, so each synchronizer's first stage is followed by its second and the scan path costs no wire.
set ::scan_next [dict create]
set ::scan_previous [dict create]
foreach root [dict keys $domains] {
  foreach inst [dict get $domains $root] {
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [input_pins $net]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
      continue
    }
    set load [lindex $loads 0]
    set follower [$load getInst]
    if {$follower eq $inst || [$follower getMaster] ne $scan_master || [[$load getMTerm] getName] ne "D"} {
      continue
    }
    if {[clock_port [[$follower findITerm CLK] getNet]] ne $root || [dict exists $::scan_previous $follower]} {
      continue
    }
    dict set ::scan_next $inst $follower
    dict set ::scan_previous $follower 1
  }
}

# Gather the links into segments
proc segments {insts} {
  set found {}
  set seen [dict create]
  foreach inst $insts {
    if {[dict exists $::scan_previous $inst]} {
      continue
    }
    set segment [list $inst]
    dict set seen $inst 1
    while {[dict exists $::scan_next $inst]} {
      set inst [dict get $::scan_next $inst]
      lappend segment $inst
      dict set seen $inst 1
    }
    lappend found $segment
  }
  # Break closed loops of links, which have no head
  foreach inst $insts {
    if {![dict exists $seen $inst]} {
      set segment [list $inst]
      dict set seen $inst 1
      while {[dict exists $::scan_next $inst] && ![dict exists $seen [dict get $::scan_next $inst]]} {
        set inst [dict get $::scan_next $inst]
        lappend segment $inst
        dict set seen $inst 1
      }
      lappend found $segment
    }
  }
  return $found
}

# Order segments in a serpentine of bands
proc serpentine {segments band descending} {
  set keyed {}
  foreach segment $segments {
    lassign [location [lindex $segment 0]] x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row $x $segment]
  }
  set rows [lsort -integer -unique [lmap item $keyed {lindex $item 0}]]
  if {$descending} {
    set rows [lreverse $rows]
  }
  set result {}
  set flip 0
  foreach row $rows {
    set members [lsearch -all -inline -index 0 -integer $keyed $row]
    set members [lsort -integer -index 1 [expr {$flip ? "-decreasing" : "-increasing"}] $members]
    foreach item $members {
      lappend result [lindex $item 2]
    }
    set flip [expr {!$flip}]
  }
  return $result
}

# Split a list of segments into chains of even length by x
proc split_chains {segments count} {
  set total 0
  foreach segment $segments {
    incr total [llength $segment]
  }
  set keyed [lsort -integer -index 0 [lmap segment $segments {list [lindex [location [lindex $segment 0]] 0] $segment}]]
  set chains {}
  set current {}
  set length 0
  set index 0
  foreach item $keyed {
    set segment [lindex $item 1]
    lappend current $segment
    incr length [llength $segment]
    if {$index < $count - 1 && $length >= $total * ($index + 1) / double($count)} {
      lappend chains $current
      set current {}
      incr index
    }
  }
  lappend chains $current
  return $chains
}

# Order one chain as a U: down the west half of its strip, up the east half
set dbu [$block getDbUnitsPerMicron]
set ::scan_band [expr {20 * $dbu}]
proc order_chain {segments} {
  set xs [lsort -integer [lmap segment $segments {lindex [location [lindex $segment 0]] 0}]]
  set median [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach segment $segments {
    if {[lindex [location [lindex $segment 0]] 0] < $median} {
      lappend west $segment
    } else {
      lappend east $segment
    }
  }
  set flops {}
  foreach segment [concat [serpentine $west $::scan_band 1] [serpentine $east $::scan_band 0]] {
    lappend flops {*}$segment
  }
  return $flops
}

# Find the net that feeds the first flop from a scan input
proc scan_input_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  while {1} {
    set loads [input_pins $net]
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      return $net
    }
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
}

# Drive a scan output from the last flop in place of its tie cell
proc connect_scan_output {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set sink $bterm
  set current [$bterm getNet]
  while {$current ne "NULL"} {
    set driver ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      break
    }
    set sink [[$driver getInst] findITerm A]
    set current [$sink getNet]
  }
  if {$current ne "NULL"} {
    $sink disconnect
    set left [llength [$current getITerms]]
    if {$left == 1 && [llength [$current getBTerms]] == 0} {
      set tie [[lindex [$current getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $current
    }
  }
  $sink connect $net
}

# Build the chains
set chains {}
set core_segments [segments [dict get $domains clk_core]]
foreach chain [split_chains $core_segments $core_chains] {
  lappend chains [list clk_core [order_chain $chain]]
}
set ring_segments [segments [dict get $domains clk_ring]]
lappend chains [list clk_ring [order_chain $ring_segments]]

# Stitch each chain from scan_in to scan_out
set record [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $record "chain\tclock\tposition\tinstance"
set index 0
foreach chain $chains {
  lassign $chain root flops
  set previous [scan_input_net "scan_in\[$index\]"]
  set position 0
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    set output [$flop findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${index}_$position"]
      $output connect $previous
    }
    puts $record "$index\t$root\t$position\t[$flop getName]"
    incr position
  }
  connect_scan_output "scan_out\[$index\]" $previous
  puts "scan: chain $index on $root, $position flops"
  incr index
}
close $record

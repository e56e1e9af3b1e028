# Scan chain order after the clock tree

set block [ord::get_db_block]
# Hook scripts run inside a procedure, so what the procedures below share is global (::).
# Pass over a leaf that the tree clocks later than the last flop by more than the hop stands without hold cells
# (0.02 ns under two clock gates, 0.06 ns under one, at the slow corner) while another leaf lies at most 20 um farther
# than the nearest.
set ::reorder_choice_um 20.0
set ::reorder_skew_two_gates 0.02
set ::reorder_skew_one_gate 0.06

source [file join [file dirname [info script]] netlist_walk.tcl]

# Read the placement's chains
set record_file $::env(RESULTS_DIR)/scan_chains.tsv
file copy -force $record_file $::env(RESULTS_DIR)/scan_chains_3_place.tsv
set ::reorder_chains [dict create]
set ::reorder_clock [dict create]
set stream [open $record_file]
gets $stream header
while {[gets $stream line] >= 0} {
  lassign [split $line \t] chain clock position name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 980 "scan reorder: no instance $name of chain $chain"
  }
  dict set ::reorder_clock $chain $clock
  dict lappend ::reorder_chains $chain $inst
}
close $stream

# Facts of each flop: place, leaf net, clock gate, clock arrival
proc reorder_facts {inst} {
  set name [$inst getName]
  lassign [inst_centre $inst] x y
  set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    utl::error FLW 981 "scan reorder: no clock arrival at $name/CLK"
  }
  set clock [[$inst findITerm CLK] getNet]
  set gate [clock_gate $clock]
  if {$gate eq ""} {
    utl::error FLW 985 "scan reorder: the clock of $name meets a cell that is neither a buffer nor a clock gate"
  }
  set ::reorder_fact($inst) [list $x $y [$clock getName] $gate $arrival]
}

# A hop from one flop to another that needs a leaf change the tree clocks too late
proc reorder_risky {from to} {
  lassign $::reorder_fact($from) - - leaf gate arrival
  lassign $::reorder_fact($to) - - next_leaf next_gate next_arrival
  if {$leaf eq $next_leaf} {
    return 0
  }
  set limit [expr {$gate eq $next_gate ? $::reorder_skew_one_gate : $::reorder_skew_two_gates}]
  return [expr {$next_arrival - $arrival > $limit}]
}

proc reorder_distance {inst x y} {
  lassign $::reorder_fact($inst) ux uy
  return [expr {abs($ux - $x) + abs($uy - $y)}]
}

set added_nets 0
set removed_cells 0
set record [open $record_file w]
puts $record "chain\tclock\tposition\tinstance"
dict for {chain flops} $::reorder_chains {
  foreach inst $flops {
    reorder_facts $inst
  }
  # Each flop is a unit of its own; a run of flops that shift in function (Q to the next D alone) is not kept together,
  # since such runs cross leaves as often as not (a staging register and its queue word stand under two clock gates).
  set units [lmap inst $flops {list $inst}]
  # Group the units by the leaf of their first flop
  set groups [dict create]
  foreach unit $units {
    dict lappend groups [lindex $::reorder_fact([lindex $unit 0]) 2] $unit
  }
  set groups_all $groups
  # Take the leaves nearest first, from the chain's first flop
  set first [lindex $flops 0]
  set current_group [lindex $::reorder_fact($first) 2]
  lassign $::reorder_fact($first) x y
  set order {}
  set last ""
  set risky 0
  while {[dict size $groups]} {
    if {$current_group eq ""} {
      # Distance from here to each leaf's nearest unit
      set choices {}
      dict for {group members} $groups {
        set distance 1e12
        foreach unit $members {
          set distance [expr {min($distance, [reorder_distance [lindex $unit 0] $x $y])}]
        }
        lappend choices [list $distance $group [reorder_risky $last [lindex $members 0 0]]]
      }
      set nearest [lindex [lsort -real -index 0 $choices] 0 0]
      set current_group ""
      foreach choice [lsort -real -index 0 $choices] {
        lassign $choice distance group bad
        if {$distance > $nearest + $::reorder_choice_um} {
          break
        }
        if {!$bad} {
          set current_group $group
          break
        }
      }
      if {$current_group eq ""} {
        set current_group [lindex [lsort -real -index 0 $choices] 0 1]
        incr risky
      }
    }
    # The leaf's units, nearest first
    set members [dict get $groups $current_group]
    dict unset groups $current_group
    while {[llength $members]} {
      set best 0
      set distance 1e12
      for {set index 0} {$index < [llength $members]} {incr index} {
        set d [reorder_distance [lindex $members $index 0] $x $y]
        if {$d < $distance} {
          set distance $d
          set best $index
        }
      }
      if {$last eq ""} {
        set best [lsearch -exact [lmap unit $members {lindex $unit 0}] $first]
      }
      set unit [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend order {*}$unit
      set last [lindex $unit end]
      lassign $::reorder_fact($last) x y
    }
    set current_group ""
  }
  if {[llength $order] != [llength $flops]} {
    utl::error FLW 982 "scan reorder: chain $chain has [llength $flops] flops and the new order [llength $order]"
  }

  # Where the chain comes in and goes out
  set input_net [[[lindex $flops 0] findITerm SCD] getNet]
  set old_last [lindex $flops end]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set sink $port
  set net [$port getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || [$driver getInst] eq $old_last} {
      break
    }
    set sink [[$driver getInst] findITerm A]
    if {$sink eq "NULL"} {
      utl::error FLW 983 "scan reorder: scan_out\[$chain\] is reached through [[$driver getInst] getName], not through buffers"
    }
    set net [$sink getNet]
  }
  if {$driver eq ""} {
    utl::error FLW 984 "scan reorder: scan_out\[$chain\] is not driven from [$old_last getName]"
  }

  # Take every scan input off, then join the chain in its new order
  set old_nets {}
  foreach inst $flops {
    set iterm [$inst findITerm SCD]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
  set previous $input_net
  set position 0
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_reorder_$position"]
      [$inst findITerm Q] connect $previous
      incr added_nets
    }
    puts $record "$chain\t[dict get $::reorder_clock $chain]\t$position\t[$inst getName]"
    incr position
  }
  $sink disconnect
  $sink connect $previous

  # Buffers and inverters that fed only scan inputs, now without loads, go; a net already taken out is passed over
  set gone [dict create]
  foreach net [lsort -unique $old_nets] {
    while {$net ne "NULL" && ![dict exists $gone $net]} {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads || [llength [$net getBTerms]]} {
        break
      }
      set driver [net_driver $net]
      if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set cell [$driver getInst]
      set next [[$cell findITerm A] getNet]
      odb::dbInst_destroy $cell
      dict set gone $net 1
      odb::dbNet_destroy $net
      incr removed_cells
      set net $next
    }
  }
  puts "scan reorder: chain $chain, [llength $order] flops on [llength [dict keys $groups_all]] leaves, $risky leaf changes to a later clock"
}
close $record
puts "scan reorder: $removed_cells buffers that fed only scan inputs removed, $added_nets nets added"

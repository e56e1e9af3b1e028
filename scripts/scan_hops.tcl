# Scan chain hops of a routed layout

source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] .. flow netlist_walk.tcl]
set block [ord::get_db_block]

proc fail {text} {
  puts "scan hops: FAIL $text"
  exit 1
}

# Early and late rising arrival at a pin, of the given clock
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    fail "no rising $clock arrival at [get_full_name $pin]: [string trim $text]"
  }
  return [list $early $late]
}

# Earliest arrival at a data pin, rise or fall, from the given clock
proc data_early {pin clock} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set found {}
  foreach {all early} [regexp -all -inline "\\($clock \\^\\) \[rf\] (\[-0-9.\]+):" $text] {
    lappend found $early
  }
  if {![llength $found]} {
    fail "no arrival from $clock at [get_full_name $pin]: [string trim $text]"
  }
  return [tcl::mathfunc::min {*}$found]
}

# The leaf net that clocks a flop, and the clock gate above it ("none" on a free branch)
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  set gate [clock_gate $net]
  if {$gate eq ""} {
    fail "the clock of [$inst getName] meets no driver or a cell that is neither a buffer nor a clock gate"
  }
  return [list [$net getName] $gate]
}

# Read the chains
set chains [dict create]
set stream [open $::env(SCAN_CHAINS)]
gets $stream header
while {[gets $stream line] >= 0} {
  lassign [split $line \t] chain clock position name
  dict lappend chains $chain [list $clock $name]
}
close $stream
if {![dict size $chains]} {
  fail "no chain in $::env(SCAN_CHAINS)"
}

set out [open $::env(HOPS_FILE) w]
puts $out [join {chain position clock launch capture length_um launch_clock_early capture_clock_late skew \
  launch_leaf capture_leaf launch_gate capture_gate buffers hold_cells hold_cell_delay slack slack_without} \t]
set hops 0
dict for {chain flops} $chains {
  for {set index 1} {$index < [llength $flops]} {incr index} {
    lassign [lindex $flops [expr {$index - 1}]] clock launch_name
    lassign [lindex $flops $index] - capture_name
    set launch [$block findInst $launch_name]
    set capture [$block findInst $capture_name]
    if {$launch eq "NULL" || $capture eq "NULL"} {
      fail "chain $chain position $index: no instance $launch_name or $capture_name"
    }
    lassign [inst_centre $launch] lx ly
    lassign [inst_centre $capture] cx cy
    set length [expr {abs($lx - $cx) + abs($ly - $cy)}]
    # Take the launching flop's early clock and the capturing flop's late one, as hold reads them
    set launch_clock [lindex [arrival [get_pins $launch_name/CLK] $clock] 0]
    set capture_clock [lindex [arrival [get_pins $capture_name/CLK] $clock] 1]
    lassign [clock_source $launch] launch_leaf launch_gate
    lassign [clock_source $capture] capture_leaf capture_gate
    # Buffers and inverters between the SCD pin and the launching flop, hold cells counted apart
    set holds 0
    set buffers 0
    set first ""
    set net [[$capture findITerm SCD] getNet]
    while {1} {
      set driver [net_driver $net]
      if {$driver ne ""} {
        set driver [$driver getInst]
      }
      if {$driver eq "" || $driver eq $launch} {
        break
      }
      if {![regexp {^sg13g2_(buf|dlygate|inv)} [[$driver getMaster] getName]]} {
        break
      }
      if {[regexp {^hold[0-9]+$} [$driver getName]]} {
        incr holds
        set first $driver
      } else {
        incr buffers
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$driver ne $launch} {
      fail "chain $chain position $index: SCD of $capture_name is not driven from $launch_name through buffers and inverters"
    }
    set pin [get_pins $capture_name/SCD]
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack]} {
      fail "chain $chain position $index: no hold slack at $capture_name/SCD ('$slack')"
    }
    # Take the delay from the first hold cell to the pin out of the slack, for the hop without its hold cells
    if {$holds} {
      set delay [expr {[data_early $pin $clock] - [data_early [get_pins [$first getName]/A] $clock]}]
    } else {
      set delay 0.0
    }
    puts $out [join [list $chain $index $clock $launch_name $capture_name [format %.1f $length] $launch_clock $capture_clock \
      [format %.4f [expr {$capture_clock - $launch_clock}]] $launch_leaf $capture_leaf $launch_gate $capture_gate $buffers $holds \
      [format %.4f $delay] [format %.4f $slack] [format %.4f [expr {$slack - $delay}]]] \t]
    incr hops
  }
}
close $out
puts "scan hops: $hops hops of [dict size $chains] chains in $::env(HOPS_FILE)"

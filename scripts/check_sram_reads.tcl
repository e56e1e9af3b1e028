# SRAM read pin loads

set failures 0
proc fail {text} {
  incr ::failures
  if {$::failures <= 20} {
    puts "sram reads: FAIL $text"
  }
}

# The read pins' delay tables reach 64 fF
set load_limit [expr {[info exists ::env(SRAM_READ_LOAD_LIMIT_FF)] ? $::env(SRAM_READ_LOAD_LIMIT_FF) : 64.0}]

# Read the routed layout at the slow corner
# Loads on estimated wires would not stand for the routed ones.
if {![info exists ::env(SPEF_FILE)] || $::env(SPEF_FILE) eq "" || ![file exists $::env(SPEF_FILE)]} {
  puts "sram reads: FAIL, no extracted wires given"
  exit 1
}
source [file join [file dirname [info script]] read_layout.tcl]
puts "sram reads: $::env(LAYOUT_DEF) with $::env(SPEF_FILE)"

# Total capacitance of a net from the timer's report, in fF
proc net_load {net} {
  with_output_to_variable text [list report_net -digits 5 [get_full_name $net]]
  if {![regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $text -> low high]} {
    fail "no capacitance for [get_full_name $net]"
    return 0
  }
  return [expr {1000.0 * max($low, $high)}]
}

# Data pins of the registers that a net reaches through buffers and gates
proc capture_pins {net depth} {
  set found {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set master [get_property $cell ref_name]
    if {$master eq $::env(SCAN_FLOP)} {
      if {[get_property $load lib_pin_name] eq "D"} {
        lappend found $load
      }
      continue
    }
    if {$depth == 0 || $master eq $::env(SRAM)} {
      continue
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set next [get_nets -quiet -of_objects $output]
      if {[llength $next] == 1} {
        lappend found {*}[capture_pins $next [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# Load and slew at every read pin, and the slew at the registers it reaches
set pins [get_pins -hierarchical */A_DOUT*]
if {[llength $pins] != 512} {
  fail "found [llength $pins] read pins, not 512"
}
set worst_load 0
set worst_load_pin ""
set worst_pin_slew 0
set worst_register_slew 0
set worst_register ""
set worst_depth 0
foreach pin $pins {
  set net [get_nets -of_objects $pin]
  if {[llength $net] != 1} {
    fail "[get_full_name $pin] has no net"
    continue
  }
  set load [net_load $net]
  if {$load > $worst_load} {
    set worst_load $load
    set worst_load_pin [get_full_name $pin]
  }
  if {$load > $load_limit} {
    fail "[get_full_name $pin] drives [format %.1f $load] fF, over $load_limit fF"
  }
  set worst_pin_slew [expr {max($worst_pin_slew, [get_property $pin slew_max])}]
  set registers [capture_pins $net 4]
  if {[llength $registers] == 0} {
    fail "[get_full_name $pin] reaches no register"
  }
  foreach register $registers {
    set slew [get_property $register slew_max]
    if {$slew > $worst_register_slew} {
      set worst_register_slew $slew
      set worst_register [get_full_name $register]
    }
  }
}

# Report
puts [format "sram reads: %d read pins, largest load %.1f fF at %s (limit %.1f fF)" [llength $pins] $worst_load $worst_load_pin $load_limit]
puts [format "sram reads: largest slew %.3f ns at a read pin, %.3f ns at a capture register (%s)" $worst_pin_slew $worst_register_slew $worst_register]
if {$failures} {
  puts "sram reads: FAIL, $failures problems"
  exit 1
}
puts "sram reads: PASS"

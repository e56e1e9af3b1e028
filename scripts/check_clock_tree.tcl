# Clock tree check at one corner

set failures 0
proc fail {text} {
  incr ::failures
  if {$::failures <= 20} {
    puts "clock tree: FAIL $text"
  }
}
set insertion_limit 2.7

# Read the layout and one corner
source [file join [file dirname [info script]] read_layout.tcl]
set corner $::env(CORNER)
puts "clock tree: $::env(LAYOUT_DEF) at the $corner corner"

# Early and late arrival of the rising clock edge at a pin
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    fail "no rising $clock edge at [get_full_name $pin]: [string trim $text]"
    return {}
  }
  return [list $early $late]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Insertion delay and skew at the registers of each clock
# SRAMs and clock gates are no registers of the tree.
set sram_cells [get_cells -hierarchical -filter "ref_name == $::env(SRAM)" *]
foreach clock {clk_core clk_ring} {
  set late {}
  set early {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $::env(SRAM) || [string match *lgcp* [get_property $cell ref_name]]} {
      continue
    }
    set times [arrival $pin $clock]
    if {[llength $times]} {
      lappend early [lindex $times 0]
      lappend late [lindex $times 1]
      set register_arrival([get_full_name $pin]) [lindex $times 1]
    }
  }
  if {![llength $late]} {
    fail "$clock reaches no register"
    continue
  }
  set mean_late [mean $late]
  set max_late [tcl::mathfunc::max {*}$late]
  set min_late [tcl::mathfunc::min {*}$late]
  puts [format "clock tree: %s %s registers %d insertion mean %.3f max %.3f ns skew %.3f ns" \
    $corner $clock [llength $late] $mean_late $max_late [expr {$max_late - $min_late}]]
  if {$max_late > $insertion_limit} {
    fail [format "%s insertion %.3f ns over %.1f ns" $clock $max_late $insertion_limit]
  }
}

# Registers next to some nets, found forward to their loads or back to their drivers through at most 12 levels of gates
# SRAMs and clock gates end the search without counting.
proc nearest_registers {nets direction} {
  set found {}
  array set seen {}
  set toward [expr {$direction eq "forward" ? "input" : "output"}]
  set away [expr {$direction eq "forward" ? "output" : "input"}]
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set next {}
    foreach pin [get_pins -quiet -of_objects $nets -filter "direction == $toward"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[info exists seen($name)] || [get_property $cell ref_name] eq $::env(SRAM) || [string match *lgcp* [get_property $cell ref_name]]} {
        continue
      }
      set seen($name) 1
      set clock_pins [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
      if {[llength $clock_pins]} {
        lappend found {*}$clock_pins
        continue
      }
      foreach other [get_pins -quiet -of_objects $cell -filter "direction == $away"] {
        lappend next {*}[get_nets -quiet -of_objects $other]
      }
    }
    set nets $next
  }
  return $found
}

# Arrival of the registers among some clock pins, each counted once
proc register_arrivals {clock_pins} {
  set arrivals {}
  foreach pin [lsort -unique [lmap pin $clock_pins {get_full_name $pin}]] {
    if {[info exists ::register_arrival($pin)]} {
      lappend arrivals $::register_arrival($pin)
    }
  }
  return $arrivals
}

# Arrival at the port registers, from which the port budgets count
foreach clock {clk_core clk_ring} inputs {{s_axis_* report_ready} {ring_si ring_update}} outputs {{report_data* report_valid} ring_so} {
  set input_nets [get_nets -quiet [lmap port [get_ports $inputs] {get_full_name $port}]]
  set output_nets [get_nets -quiet [lmap port [get_ports $outputs] {get_full_name $port}]]
  set late [register_arrivals [concat [nearest_registers $input_nets forward] [nearest_registers $output_nets backward]]]
  if {![llength $late]} {
    fail "no port register of $clock"
    continue
  }
  puts [format "clock tree: %s %s port registers %d arrival mean %.3f least %.3f largest %.3f ns" \
    $corner $clock [llength $late] [mean $late] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
}

# Lead of each SRAM's clock over the registers that feed it
foreach sram_cell $sram_cells {
  set sram [get_full_name $sram_cell]
  set clock_pin [get_pins $sram/A_CLK]
  set times [arrival $clock_pin clk_core]
  if {![llength $times]} {
    continue
  }
  set sram_late [lindex $times 1]
  set input_nets {}
  foreach pin [get_pins -filter "direction == input" $sram/*] {
    lappend input_nets {*}[get_nets -quiet -of_objects $pin]
  }
  set feeders [register_arrivals [nearest_registers $input_nets backward]]
  if {![llength $feeders]} {
    fail "no register feeds $sram"
    continue
  }
  set lead [expr {[mean $feeders] - $sram_late}]
  set least [expr {[tcl::mathfunc::min {*}$feeders] - $sram_late}]
  puts [format "clock tree: %s %s clock %.3f ns, %d feeding registers, lead mean %.3f least %.3f ns" \
    $corner $sram $sram_late [llength $feeders] $lead $least]
  if {$least <= 0.0} {
    fail [format "%s is clocked %.3f ns after a register that feeds it" $sram [expr {-$least}]]
  }
}

if {$failures} {
  puts "clock tree: $failures failures at the $corner corner"
  exit 1
}
puts "clock tree: passed at the $corner corner"

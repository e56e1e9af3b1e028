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
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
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

# Arrival at the port registers, from which the port budgets count
# A port register is reached from an input, or reaches an output, through at most 12 levels of gates.
proc port_registers {ports direction} {
  set found {}
  array set seen {}
  set front {}
  foreach port $ports {
    set net [get_nets -quiet [get_full_name $port]]
    if {[llength $net]} {
      lappend front {*}[get_pins -quiet -of_objects $net -filter "direction == [expr {$direction eq {forward} ? {input} : {output}}]"]
    }
  }
  for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
    set next {}
    foreach pin $front {
      set cell [get_cells -quiet -of_objects $pin]
      if {![llength $cell]} {
        continue
      }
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
      if {$direction eq "forward"} {
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          lappend next {*}[get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"]
        }
      } else {
        foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
          lappend next {*}[get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"]
        }
      }
    }
    set front $next
  }
  return $found
}
foreach clock {clk_core clk_ring} inputs {{s_axis_* report_ready} {ring_si ring_update}} outputs {{report_data* report_valid} ring_so} {
  set late {}
  set seen_pins {}
  foreach pin [concat [port_registers [get_ports $inputs] forward] [port_registers [get_ports $outputs] backward]] {
    set full [get_full_name $pin]
    if {[lsearch -exact $seen_pins $full] >= 0 || ![info exists register_arrival($full)]} {
      continue
    }
    lappend seen_pins $full
    lappend late $register_arrival($full)
  }
  if {![llength $late]} {
    fail "no port register of $clock"
    continue
  }
  puts [format "clock tree: %s %s port registers %d arrival mean %.3f least %.3f largest %.3f ns" \
    $corner $clock [llength $late] [mean $late] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
}

# Lead of each SRAM's clock over the registers that feed it
# The registers are found back from the SRAM's inputs through at most 12 levels of gates.
foreach sram_cell $sram_cells {
  set sram [get_full_name $sram_cell]
  set clock_pin [get_pins $sram/A_CLK]
  set times [arrival $clock_pin clk_core]
  if {![llength $times]} {
    continue
  }
  set sram_late [lindex $times 1]
  set feeders {}
  array unset seen
  set front [get_pins -filter "direction == input" $sram/*]
  for {set depth 0} {$depth < 12 && [llength $front]} {incr depth} {
    set next {}
    foreach pin $front {
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        set name [get_full_name $cell]
        if {[info exists seen($name)] || [get_property $cell ref_name] eq $::env(SRAM)} {
          continue
        }
        set seen($name) 1
        set clock_pins [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
        if {[llength $clock_pins]} {
          foreach clock_pin $clock_pins {
            if {[info exists register_arrival([get_full_name $clock_pin])]} {
              lappend feeders $register_arrival([get_full_name $clock_pin])
            }
          }
        } else {
          lappend next {*}[get_pins -quiet -of_objects $cell -filter "direction == input"]
        }
      }
    }
    set front $next
  }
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

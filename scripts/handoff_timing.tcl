# Interface timing of the hand-off model in a wrapper at one corner

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_lef $::env(BLOCK_LEF)
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_liberty $::env(BLOCK_LIB)
set tests [file join [file dirname [info script]] .. tests handoff]
read_verilog [file join $tests bearing_prach_chip.v]
link_design bearing_prach_chip

# Hold the abstract's pins to the model's
# The timer takes the instance's pins from the abstract, so a pin that it lacks would pass unseen.
set master [[ord::get_db] findMaster bearing_prach]
set lef_pins [lsort [lmap term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  $term getName
}]]
set lib_names [lmap pin [get_lib_pins */bearing_prach/*] {get_name $pin}]
set lib_pins [lsort [lmap name $lib_names {
  if {[lsearch -glob $lib_names "$name\\\[*"] >= 0} continue
  set name
}]]
if {$lef_pins ne $lib_pins} {
  set lef_only [lmap name $lef_pins {expr {$name in $lib_pins ? [continue] : $name}}]
  set lib_only [lmap name $lib_pins {expr {$name in $lef_pins ? [continue] : $name}}]
  error "interface: the abstract's pins and the model's differ: LEF only {$lef_only}, Liberty only {$lib_only}"
}
puts "interface: [llength $lef_pins] signal pins, the same in the abstract and the model"
read_sdc [file join $tests bearing_prach_chip.sdc]
puts "interface: model $::env(BLOCK_LIB) with $::env(BLOCK_LEF) at the $::env(CORNER) corner"

# Late insertion delay of the model at its clock pin
proc model_insertion {clock} {
  with_output_to_variable text [list report_clock_latency -include_internal_latency -clock $clock -digits 4]
  if {![regexp {(-?[0-9.]+)\s+(-?[0-9.]+) internal clock latency} $text -> early late]} {
    error "interface: no internal clock latency of $clock in the model: [string trim $text]"
  }
  return $late
}

# Set the port budgets from the model's insertion delay
set report [open $::env(INTERFACE_REPORT) w]
foreach clock {clk_core clk_ring} prefix {core ring} {
  set ::${prefix}_insertion [model_insertion $clock]
  puts $report [format "insertion %-13s model %8.4f" $clock [set ::${prefix}_insertion]]
  puts [format "interface: %s insertion in the model %.4f ns" $clock [set ::${prefix}_insertion]]
}
read_sdc [file join $tests bearing_prach_chip_ports.sdc]

# Write the slack of each interface
source [file join [file dirname [info script]] .. flow interface_slack.tcl]
write_interface_slack $report
close $report

# Flat interface timing of the routed block at one corner

foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# Read the functional constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)
puts "interface: flat block at the $::env(CORNER) corner, wires of $::env(SPEF_FILE)"

# Write the arrival at each clock's reference pin and the slack of each interface
# The port budgets count from the late arrival there for setup and from the early one for hold.
source [file join [file dirname [info script]] interface_slack.tcl]
set report [open $::env(INTERFACE_REPORT) w]
foreach clock {clk_core clk_ring} {
  set pin [lindex [at_mean_arrival $clock] end]
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "interface: no rising $clock edge at [get_full_name $pin]: [string trim $text]"
  }
  puts $report [format "insertion %-13s early %8.4f" $clock $early]
  puts $report [format "insertion %-13s late  %8.4f" $clock $late]
  puts [format "interface: %s reference pin %s, %.4f ns early, %.4f ns late" $clock [get_full_name $pin] $early $late]
}
write_interface_slack $report
close $report

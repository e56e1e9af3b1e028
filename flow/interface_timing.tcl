# Flat interface timing of the routed block at one corner

foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# Read the wires ahead of the constraints
# The constraints pick each clock's reference register while they are read, so the pick must see the extracted wires.
read_spef $::env(SPEF_FILE)

# Read the functional constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
puts "interface: flat block at the $::env(CORNER) corner, wires of $::env(SPEF_FILE)"

# Collect the reference pins that the port budgets hold
set written [file tempfile budgets .sdc]
close $written
write_sdc -digits 4 $budgets
set reference_pins {}
set channel [open $budgets]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> direction clock pin]} {
    dict set reference_pins $clock $pin 1
  }
}
close $channel
file delete $budgets

# Write the arrival at each clock's reference pin and the slack of each interface
# The budgets must count from the register nearest the mean arrival on these wires, or the comparison shifts them by the wrong insertion.
source [file join [file dirname [info script]] interface_slack.tcl]
set report [open $::env(INTERFACE_REPORT) w]
foreach clock {clk_core clk_ring} {
  set pin [lindex [at_mean_arrival $clock] end]
  set nearest [get_full_name $pin]
  set held [expr {[dict exists $reference_pins $clock] ? [dict keys [dict get $reference_pins $clock]] : {}}]
  if {$held ne [list $nearest]} {
    error "interface: the $clock budgets count from [expr {[llength $held] ? [join $held ", "] : "no register"}], but the register nearest the mean arrival is $nearest"
  }
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "interface: no rising $clock edge at $nearest: [string trim $text]"
  }
  puts $report [format "insertion %-13s early %8.4f" $clock $early]
  puts $report [format "insertion %-13s late  %8.4f" $clock $late]
  puts [format "interface: %s budgets and reference pin %s, %.4f ns early, %.4f ns late" $clock $nearest $early $late]
}
write_interface_slack $report
close $report

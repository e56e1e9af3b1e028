# Worst slack at each interface of the block

# Interfaces by the specification's port timing, each with the ports its paths start or end at
set interfaces {
  west_inputs  -from {s_axis_*}
  report_ready -from {report_ready}
  east_outputs -to   {report_data* report_valid}
  ring_inputs  -from {ring_si ring_update}
  ring_outputs -to   {ring_so}
}

# Write one line a check, and stop at a report that has no slack in it
proc write_interface_slack {channel} {
  foreach {interface side ports} $::interfaces {
    foreach {check delay} {setup max hold min} {
      with_output_to_variable text [list report_checks $side [get_ports $ports] -path_delay $delay -digits 4]
      if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        error "interface: no $check path at $interface: [string trim $text]"
      }
      puts $channel [format "slack %-13s %-5s %8.4f" $interface $check $slack]
      puts [format "interface: %-13s %-5s %8.4f ns" $interface $check $slack]

      # Write the clock reconvergence credit of the same path, which a timing model cannot carry
      set credit 0.0
      if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
        set credit [expr {abs($credit)}]
      }
      puts $channel [format "credit %-13s %-5s %8.4f" $interface $check $credit]
    }
  }
}

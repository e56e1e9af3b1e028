# Timing of a saved stage at one corner: a globally routed stage on the router's estimates, for judging a placement
# draw, or the routed layout on the wires of a SPEF (SPEF_FILE)
# One corner is loaded per session, so that each corner's clock latencies are its own.

foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  set wires [file tail $::env(SPEF_FILE)]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
  set wires "global routing"
}

# The constraints pick each clock's reference register while they are read, so they come after the wires.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    utl::error FLW 970 "stage timing: no path for $args"
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}
set setup [worst -path_delay max -path_group clk_core]
set hold [worst -path_delay min]
set ready [worst -path_delay max -from [get_ports report_ready]]
set recovery [worst -path_delay max -path_group asynchronous]
set removal [worst -path_delay min -path_group asynchronous]
set tns [format %.3f [total_negative_slack -max]]
set line "$::env(CORNER) ($wires): setup $setup ns (TNS $tns), report_ready $ready ns, hold $hold ns, recovery $recovery ns, removal $removal ns"
puts $line
set out [open $::env(TIMING_REPORT) a]
puts $out $line
close $out

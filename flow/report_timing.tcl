# Slow-corner timing of a saved stage

# Read the slow corner and the design
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report the worst paths and the totals
set report $::env(TIMING_REPORT)
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $report
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical

# Worst slack by unit
# An endpoint's unit is its instance's hierarchy, at most two levels deep.
with_output_to_variable ends {report_checks -path_delay max -group_path_count 100000 -sort_by_slack -format end -digits 3}
set worst [dict create]
foreach line [split $ends "\n"] {
  if {[regexp {^(\S+)/\S+ \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> inst slack]} {
    set levels [lrange [split $inst .] 0 end-1]
    set unit [expr {[llength $levels] ? [join [lrange $levels 0 1] .] : "top"}]
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
      dict set worst $unit $slack
    }
  }
}
set units [open $report.units w]
foreach {unit slack} [lsort -stride 2 -index 1 -real [dict get $worst]] {
  puts $units [format "%-40s %8.3f" $unit $slack]
}
close $units

# SRAM read and write paths
set macros [get_cells -filter "ref_name == $::env(SRAM)" *]
report_checks -path_delay max -through [get_pins -of_objects $macros -filter "direction == output"] -format end -group_path_count 5 -digits 3 > $report.sram_read
report_checks -path_delay max -to [get_pins -of_objects $macros -filter "direction == input"] -format end -group_path_count 5 -digits 3 > $report.sram_write
puts "timing: [format %.3f [worst_slack -max]] ns worst, [format %.1f [total_negative_slack -max]] ns total, report $report"

# Hand-off views of one corner

# Read one corner only
# With several corners loaded, a timing model takes the slow clock-to-output into the fast view.
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# Read the functional constraints without the port drivers
# A driver would be counted into every arc of the model, and the parent brings its own.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# Write the timing model, with the clock's source latency left to the parent
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEW_DIR)/bearing_prach_$::env(VIEW_CORNER).lib
puts "views: $::env(VIEW_DIR)/bearing_prach_$::env(VIEW_CORNER).lib"

# Write the abstract once
if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/bearing_prach.lef
  puts "views: $::env(VIEW_DIR)/bearing_prach.lef"
}

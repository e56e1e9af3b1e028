# Hand-off views of one corner

set corner $::env(VIEW_CORNER)
set name $::env(VIEW_DIR)/bearing_prach_$corner

# Read one corner only
# With several corners loaded, a timing model takes the slow clock-to-output into the fast view.
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# Read the functional constraints without the port drivers
# A driver would be counted into every arc of the model, and the parent brings its own.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# Read the wires again, because the SDC's loads came after them
read_spef $::env(SPEF_FILE)

# Write the timing model, with the clock's source latency left to the parent
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name bearing_prach_$corner $name.lib
puts "views: $name.lib"

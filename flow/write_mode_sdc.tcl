# Constraints of one mode as the block was timed

foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# Resolve the port budgets against the routed clock tree
# The reference pins are chosen on the extracted wires, so the file reads without the sign-off SDC procedures.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(MODE_SDC_OUT)
puts "views: $::env(MODE_SDC_OUT) from $::env(MODE_SDC)"

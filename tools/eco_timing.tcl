# Timing of the routed ECO, for flow/eco_apply.tcl

# Extract the routed wires and time the paths through new cells
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco_*]] -format full_clock_expanded
report_checks -path_delay min -through [get_pins -of_objects [get_cells eco_*]] -format full_clock_expanded
report_worst_slack -max
report_worst_slack -min

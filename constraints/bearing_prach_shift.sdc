# bearing_prach scan shift mode

set core_period 40.0
set ring_period 40.0

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.217 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_ring
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 0.217 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ring]

# Test inputs
# test_mode opens every clock gate and hands the flops' resets to the pins. scan_en stays timed, so its buffer tree is checked.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports report_*]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]
set core_budget [expr {0.4 * $core_period}]
set ring_budget [expr {0.4 * $ring_period}]

# West samples
set_input_delay {*}$core -max $core_budget [get_ports s_axis_*]
set_input_delay {*}$core -min 0.0 [get_ports s_axis_*]

# East reports
set_input_delay {*}$core -max $core_budget [get_ports report_ready]
set_input_delay {*}$core -min 0.0 [get_ports report_ready]
set_output_delay {*}$core -max $core_budget [get_ports {report_data* report_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {report_data* report_valid}]

# North register ring
set_input_delay {*}$ring -max $ring_budget [get_ports {ring_si ring_update}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_si ring_update}]
set_output_delay {*}$ring -max $ring_budget [get_ports ring_so]
set_output_delay {*}$ring -min 0.0 [get_ports ring_so]

# North scan chains, seven on clk_core and chain 7 on clk_ring
set_input_delay {*}$core -max $core_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max $core_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$ring -max $ring_budget [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max $ring_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[7]}]

# North test controls and resets
# In test_mode each reset pin drives its domain's flops directly, so it is timed like a data input.
set_input_delay {*}$core -max $core_budget [get_ports {scan_en test_mode rst_core_n}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode rst_core_n}]
set_input_delay {*}$ring -max $ring_budget [get_ports rst_ring_n]
set_input_delay {*}$ring -min 0.0 [get_ports rst_ring_n]
set_input_delay {*}$ring -max $ring_budget -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$ring -min 0.0 -add_delay [get_ports {scan_en test_mode}]

# Crossings from clk_ring to clk_core
# The configuration words are held while the update toggle passes a two-stage synchronizer, and the ring reset enters clk_core the same way, so only the data's own delay is bounded.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Hold is not checked between unrelated clocks.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Crossings from clk_core to clk_ring
# The status snapshot is held from its request until the acknowledge toggle passes a two-stage synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Hold is not checked between unrelated clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

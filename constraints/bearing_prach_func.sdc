# bearing_prach functional mode

set core_period 7.2338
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
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers and clock gates run normally with test_mode low.
set_case_analysis 0 [get_ports test_mode]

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

# West samples
set_input_delay {*}$core -max 3.26 [get_ports s_axis_*]
set_input_delay {*}$core -min 0.0 [get_ports s_axis_*]

# East reports
set_input_delay {*}$core -max 4.70 [get_ports report_ready]
set_input_delay {*}$core -min 0.0 [get_ports report_ready]
set_output_delay {*}$core -max 4.70 [get_ports {report_data* report_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {report_data* report_valid}]

# North register ring
set_input_delay {*}$ring -max [expr {0.4 * $ring_period}] [get_ports {ring_si ring_update}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_si ring_update}]
set_output_delay {*}$ring -max [expr {0.4 * $ring_period}] [get_ports ring_so]
set_output_delay {*}$ring -min 0.0 [get_ports ring_so]

# North scan chains, seven on clk_core and chain 7 on clk_ring
set_input_delay {*}$core -max [expr {0.4 * $core_period}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max [expr {0.4 * $core_period}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$ring -max [expr {0.4 * $ring_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max [expr {0.4 * $ring_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[7]}]

# North test controls
set_input_delay {*}$core -max [expr {0.4 * $core_period}] [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]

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

# Raw reset pins
# Each pin gets a zero delay on its own clock only so that the bound below has a start.
set_input_delay {*}$core 0.0 [get_ports rst_core_n]
set_input_delay {*}$ring 0.0 [get_ports rst_ring_n]
# Both resets are asynchronous and reach only their two-stage synchronizers, so each is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

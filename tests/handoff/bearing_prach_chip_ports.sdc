# bearing_prach as an instance, port budgets

# The budgets count from the block's registers, which its clock pin reaches only after the model's clock tree path.
# The reading script gives that delay as core_insertion and ring_insertion, and each budget is moved by it.
set core $::core_insertion
set ring $::ring_insertion
set ring_period 40.0

# West samples
set_input_delay -clock clk_core -max [expr {3.26 + $core}] [get_ports s_axis_*]
set_input_delay -clock clk_core -min $core [get_ports s_axis_*]

# East reports
set_input_delay -clock clk_core -max [expr {4.70 + $core}] [get_ports report_ready]
set_input_delay -clock clk_core -min $core [get_ports report_ready]
set_output_delay -clock clk_core -max [expr {4.70 - $core}] [get_ports {report_data* report_valid}]
set_output_delay -clock clk_core -min [expr {-$core}] [get_ports {report_data* report_valid}]

# North register ring
set_input_delay -clock clk_ring -max [expr {0.4 * $ring_period + $ring}] [get_ports {ring_si ring_update}]
set_input_delay -clock clk_ring -min $ring [get_ports {ring_si ring_update}]
set_output_delay -clock clk_ring -max [expr {0.4 * $ring_period - $ring}] [get_ports ring_so]
set_output_delay -clock clk_ring -min [expr {-$ring}] [get_ports ring_so]

# Hold repair on the routed layout

# Repair hold on the extracted wires
# Global-route estimates put the SRAM data inputs, which need 0.9 ns of hold at the slow corner, up to 0.13 ns safer than the routed wires.
# Setup keeps its margin from the earlier stages, and the SRAM read pins' capacitance limit reads as 0 in their Liberty, so slew and capacitance repair is left out.
define_process_corner -ext_model_index 0 X
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) -skip_design \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

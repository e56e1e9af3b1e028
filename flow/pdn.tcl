# Power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The vertical TopMetal1 straps are the block's supply pins, and TopMetal2 is left to the chip grid.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 60.0 -offset 20.0
# Two cuts a layer keep each rail's via stack 0.7 um wide. Stacks as wide as the strap left Metal2 and Metal4 two tracks in a routing cell under every strap, where global routing overflowed.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# SRAM grid
# Metal5 straps run over the SRAMs only: over the rows they shadow the Metal1 to TopMetal1 via stacks and leave rails unconnected (PDN-0179).
# VDD! reaches only the lower 39 um of each SRAM on Metal4, so the straps run at a pitch that crosses it three times.
define_pdn_grid -name sram -macro -cells $::env(SRAM) -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 12.6 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

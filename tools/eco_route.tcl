# Detailed routing of a metal-only ECO, for eco/status_page.tcl

# Keep the changed nets below Metal5, and cure antennas with metal bridges alone, since a diode or a repeater would be a new cell
set_net_routing -layers Metal2-Metal4 [get_nets [lmap net $::eco_nets {$net getName}]]
detailed_route -bridge_antennas -no_timing -verbose 1

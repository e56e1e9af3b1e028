# Floorplan finish

# Replace the flops, then share the tie cells
source [file join [file dirname [info script]] scan_replace.tcl]
source [file join [file dirname [info script]] tie_cells.tcl]

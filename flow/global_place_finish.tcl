# After global placement: the spare cells, the scan chains, then the core reset's tree

source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]

# bearing_prach layout flow after the clock tree

source [file join [file dirname [info script]] bearing_prach_func.sdc]

# Free scan enable
# Repair then sees the shift paths and buffers scan_en. test_mode stays at its functional value, because a free test_mode
# opens a path from the port through the reset bypass that no mode has, and repair buffered the reset tree for it.
unset_case_analysis [get_ports scan_en]

# bearing_prach layout flow after the clock tree

source [file join [file dirname [info script]] bearing_prach_func.sdc]

# Free scan enable
# Repair then sees the shift paths and buffers scan_en. test_mode stays at its functional value, because a free test_mode
# opens a path from the port through the reset bypass that no mode has, and repair buffered the reset tree for it.
unset_case_analysis [get_ports scan_en]

# Time hold from the reset pins
# In shift each reset pin is a data input of its synchronizer, timed from 0 ns, while the functional constraints leave
# its hold untimed. Without repair one placement draw met that hold by only 0.041 ns at the fast corner.
unset_path_exceptions -hold -from [get_ports {rst_core_n rst_ring_n}]

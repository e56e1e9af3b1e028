# bearing_prach layout flow after the clock tree

source [file join [file dirname [info script]] bearing_prach_func.sdc]

# Free the test inputs
# Repair then sees the shift paths and buffers scan_en, while sign-off still holds each mode by case analysis.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Setup repair after placement

# Repair setup and recovery under ideal clocks before legalization
# Registers are never copied or merged, so the equivalence check can pair them with the RTL's.
estimate_parasitics -placement
repair_timing -setup -skip_remap -copy_registers off

# Netlist of a layout stage

# Read the stage
read_db $::env(ODB_FILE)

# Write the logic without supply or physical cells
write_verilog $::env(VERILOG_FILE)
puts "netlist: $::env(VERILOG_FILE)"

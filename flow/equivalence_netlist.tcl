# Netlist for the equivalence check

# Read the placed design
read_db $::env(ODB_FILE)

# Drop the scan outputs
# The check holds scan_en low, so the chains' ends are compared nowhere and leave the ports of the RTL.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# Write the netlist without physical cells
write_verilog $::env(VERILOG_FILE)
puts "equivalence netlist: $::env(VERILOG_FILE)"

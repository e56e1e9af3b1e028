# SRAM clock pins off the tree

# Take every SRAM clock pin off its net before the tree is built
# The tree would balance the SRAMs with the registers, while they must be clocked ahead of them (clock_tree_repair.tcl drives them again).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM)} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 910 "[$inst getName]/A_CLK is not connected"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"

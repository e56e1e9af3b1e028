# Hand-off abstract and netlists

read_db $::env(ODB_FILE)
set name $::env(VIEW_DIR)/bearing_prach

# Write the abstract
# Every layer that the block uses is blocked over the whole die, so the parent routes over it on TopMetal2 only.
write_abstract_lef -bloat_occupied_layers $name.lef
puts "views: $name.lef"

# Find the cells that are only physical: fill, taps and antenna diodes
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals || [$master getType] eq "CORE_ANTENNACELL"} {
      lappend physical [$master getName]
    }
  }
}

# Write the netlists
# The netlist for timing and simulation leaves the physical cells out, and the one with supplies keeps every instance.
write_verilog -remove_cells $physical $name.v
write_verilog -include_pwr_gnd $name.pg.v
puts "views: $name.v and $name.pg.v ([llength $physical] physical cell types left out of the first)"

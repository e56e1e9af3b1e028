# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die dy] / double($dbu)}]

# Pins are release 1.2's, to the grid point
# The pin placer chose them in release 1.1 inside fixed stretches of three edges (west: the sample stream beside the sample
# buffers; east: the reports above the energy store; north: the clocks, resets, ring and scan in the gap between the
# sample buffers). Left to place them again on a new netlist, it moved 81 of the 97 signal pins, so each pin is now placed
# where release 1.2 has it, from pins_release_1_2.tsv, and the top can take either release without a change of its own.
set table [file join [file dirname [info script]] pins_release_1_2.tsv]
set channel [open $table]
set placed 0
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line \t] name layer x y width height
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 921 "pin $name of $table is not a port of the design"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed
}
close $channel
set ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
if {$placed != $ports} {
  utl::error FLW 922 "$table places $placed pins and the design has $ports signal ports"
}
puts "pins: $placed pins placed from $table"

# The stretch of the east edge that holds the report pins
set report_low [expr {0.50 * $die_height}]
set report_high [expr {0.85 * $die_height}]

# Keep the report queue's output stage in a band beside the report pins
# report_ready reaches the head and output registers and the read pointer in the same cycle. Left free, the placer put them
# anywhere from the pins to 200 um inside, and setup slack from report_ready ranged from +0.02 to +0.76 ns over five draws.
set band_width 60.0
set core [$block getCoreArea]
set region [odb::dbRegion_create $block report_stage]
odb::dbBox_create $region [expr {[$core xMax] - round($band_width * $dbu)}] [expr {round($report_low * $dbu)}] \
  [$core xMax] [expr {round($report_high * $dbu)}]
set report_stage [odb::dbGroup_create $region report_stage]
set members 0
foreach inst [$block getInsts] {
  foreach pattern {head_data head_valid report_data report_valid read_pointer} {
    if {[string match u_back_end.u_queue.${pattern}* [$inst getName]]} {
      $report_stage addInst $inst
      incr members
    }
  }
}
if {$members == 0} {
  utl::error FLW 920 "no register of the report queue's output stage was found"
}
puts "pins: $members registers of the report stage held within $band_width um of the east edge"

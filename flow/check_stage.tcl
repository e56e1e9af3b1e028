# Gate on a placed stage

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "check: FAIL $text"
}

# Read the slow corner and the design
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Constraints that match nothing
with_output_to_variable sdc_log {read_sdc $::env(TIMING_SDC)}
puts $sdc_log
foreach line [split $sdc_log "\n"] {
  if {[regexp {not found|does nothing} $line]} {
    fail "constraint: $line"
  }
}

# Unconstrained and unclocked endpoints
with_output_to_variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks}
puts $setup_log
if {[regexp {There (are|is) [0-9]+} $setup_log]} {
  fail "constraints leave endpoints untimed, see above"
}

# Macros placed, inside the core, on the grid and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "check: [llength $macros] macros"

# Supply pins on their nets
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
# Cells are not yet on rows at global placement, so only the grid and the macros are traced.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(ODB_FILE).$net.grid} message]} {
    fail "grid of $net: $message"
  }
}

if {[llength $failures]} {
  puts "check: [llength $failures] failures in $::env(ODB_FILE)"
  exit 1
}
puts "check: $::env(ODB_FILE) passed"

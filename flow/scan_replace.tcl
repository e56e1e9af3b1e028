# Scan flop replacement

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster $::env(SCAN_FLOP)]

# Find the scan enable net
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# Swap every flop for the scan flop
# The two masters differ in pins, so each flop is rebuilt under its own name with its nets.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match {*dfrbp*} [$master getName]] || $master eq $scan_master} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops replaced by $::env(SCAN_FLOP)"

# Free the scan enable
# The layout times scan_en as an input, so shift paths get hold repair and scan_en gets a buffer tree.
unset_case_analysis [get_ports scan_en]

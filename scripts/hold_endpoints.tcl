# Hold slack of every endpoint of a routed layout at one corner, on the wires of one SPEF
#
# It writes one line an endpoint to ENDPOINT_FILE: the pin, its kind (SRAM input, flop D, flop scan data SCD, flop scan
# enable SCE, reset, output port) and its worst hold slack under TIMING_SDC (the flow's constraints time every kind, with scan_en free). Run it once with the flow's SPEF and once
# with sign-off's of the same corner, each in a session of its own, and compare the two files by kind
# (scripts/hold_endpoints.py). The layout is read by read_layout.tcl (LEF_FILES, CORNER_LIB_FILES, LAYOUT_DEF,
# TIMING_SDC, SPEF_FILE).

source [file join [file dirname [info script]] read_layout.tcl]
if {![info exists ::env(SPEF_FILE)] || $::env(SPEF_FILE) eq ""} {
  puts "hold endpoints: FAIL no SPEF_FILE given"
  exit 1
}

set out [open $::env(ENDPOINT_FILE) w]
puts $out "pin\tkind\thold_slack"
set written 0
proc write_endpoint {out pin name kind} {
  set slack [get_property $pin slack_min]
  if {[string is double -strict $slack] && $slack < 1e20} {
    puts $out "$name\t$kind\t$slack"
    incr ::written
  }
}
set ::written 0
foreach port [get_ports *] {
  if {[get_property $port direction] eq "output"} {
    write_endpoint $out $port [get_full_name $port] "output port"
  }
}
foreach pin [get_pins -hierarchical */*] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set port [get_property $pin lib_pin_name]
  if {$cell eq $::env(SRAM)} {
    set kind "SRAM input"
  } elseif {$cell eq "sg13g2_sdfrbpq_1" && $port in {D SCD SCE RESET_B}} {
    set kind [dict get {D "flop D" SCD "flop SCD" SCE "flop SCE" RESET_B "reset"} $port]
  } else {
    continue
  }
  write_endpoint $out $pin [get_full_name $pin] $kind
}
close $out
if {!$::written} {
  puts "hold endpoints: FAIL no timed endpoint"
  exit 1
}
puts "hold endpoints: $::written endpoints in $::env(ENDPOINT_FILE)"

# Hold slack of every endpoint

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

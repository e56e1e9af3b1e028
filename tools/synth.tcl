# Synthesis of bearing_prach

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, macros last
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $pdk/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Bar cells that the flow adds itself
# Scan flops come in after the floorplan, and delay cells only with hold repair.
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the source
# The sign-off rtl check pairs registers by name, so constant and equal ones must stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources
read_rtl -top $top -parameter CHIPS_PER_CYCLE=$::env(CHIPS_PER_CYCLE) {*}[split [string trim $::env(RTL_FILES)]]
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build and write
synthesize -stages $out/stages
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_memories > $out/memories.txt
write_register_record $out/registers.tsv

# Count cells without buffers
set cells 0
set buffers 0
set flops 0
set area 0.0
set buffer_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[get_property $cell is_buffer]} {
    incr buffers
    set buffer_area [expr {$buffer_area + $cell_area}]
  }
  if {[string match sg13g2_dfrbp* $master]} {
    incr flops
  }
}
set counts [open $out/counts.txt w]
puts $counts "cells $cells"
puts $counts "buffers $buffers"
puts $counts "cells_without_buffers [expr {$cells - $buffers}]"
puts $counts "flops $flops"
puts $counts "area_um2 [format %.1f $area]"
puts $counts "area_without_buffers_um2 [format %.1f [expr {$area - $buffer_area}]]"
close $counts
puts "synthesis: $cells cells, $buffers buffers, $flops flops, [format %.0f $area] um2"

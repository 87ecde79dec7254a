# pfe_tile repair and detailed placement

source flow/pfe_tile/setup.tcl
open_stage 3_3_spares.odb
set reports $build/reports

# Port buffers, then slew, load and fanout: scan_en and tile_rst get their
# buffer trees here
buffer_ports
repair_design
detailed_placement

# Timing repair at ideal clocks: setup at SS and hold at FF, with RVT and LVT
estimate_parasitics -placement
repair_timing -setup

# SLVT only where RVT and LVT leave setup missed
if {[worst_slack -max] < 0} {
  unset_dont_use *_SL
  set_dont_use $barred_cells
  repair_timing -setup
}

repair_timing -hold
detailed_placement

# Checks
check_placement
check_macros
check_supplies
check_constraints

# Cells by kind and flavour, taps aside. SLVT stays at 25% of the cells or
# less.
set counts [dict create cells 0 flops 0 clock_gates 0 R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} {
    continue
  }
  dict incr counts cells
  dict incr counts [regsub {^.*_ASAP7_75t_} $master {}]
  if {[string match SDFH* $master]} {
    dict incr counts flops
  }
  if {[string match ICG* $master]} {
    dict incr counts clock_gates
  }
}
set cells [dict get $counts cells]
set channel [open $reports/3_4_cells.txt w]
dict for {kind count} $counts {
  puts $channel [format "%-12s %6d %5.1f%%" $kind $count [expr {100.0 * $count / $cells}]]
}
close $channel
set slvt_share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "pfe_tile: %d cells, %d SLVT (%.1f%%)" $cells [dict get $counts SL] $slvt_share]
if {$slvt_share > 25} {
  error "pfe_tile: SLVT share over 25%"
}

# Reports
estimate_parasitics -placement
report_design_area > $reports/3_4_area.txt
report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $reports/3_4_setup_SS.txt
report_checks -path_delay min -corner FF -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $reports/3_4_hold_FF.txt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_4_electrical.txt

write_db $build/3_4_place.odb
write_def $build/3_4_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/3_4_place.v

# Routability estimate, after the checkpoint so that it keeps no guides
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -allow_congestion -verbose -congestion_report_file $reports/3_4_congestion.rpt

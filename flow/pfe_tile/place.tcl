# pfe_tile repair and detailed placement

source flow/pfe_tile/setup.tcl
open_stage 3_2_scan_stitch.odb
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
check_placement

# SLVT share, at most 25% of the cells (taps aside)
set cells 0
set slvt_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} {
    continue
  }
  incr cells
  if {[string match *_SL $master]} {
    incr slvt_cells
  }
}
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
puts [format "pfe_tile: %d cells, %d SLVT (%.1f%%)" $cells $slvt_cells $slvt_share]
if {$slvt_share > 25} {
  error "pfe_tile: SLVT share over 25%"
}

# Reports
estimate_parasitics -placement
report_design_area > $reports/3_3_area.txt
report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $reports/3_3_setup_SS.txt
report_checks -path_delay min -corner FF -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $reports/3_3_hold_FF.txt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_3_electrical.txt

write_db $build/3_3_place.odb
write_def $build/3_3_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/3_3_place.v

# eumelanin_pfe repair and detailed placement

source flow/eumelanin_pfe/load.tcl
source flow/eumelanin_pfe/settings.tcl
open_stage 3_2_scan_stitch.odb

set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use [concat $barred_cells *_SL]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clamps at their tile pins
# Each clamp stands in the first free row outside its tile's halo, under
# the pin that feeds it.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gap [expr {round($tile_halo * $dbu) + $row_height}]
set clamps [get_cells u_align.g_clamp*u_clamp]
foreach clamp $clamps {
  set inst [$block findInst [get_full_name $clamp]]
  set tile_pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $clamp]/A]] -filter "direction == output"]
  set tile [$block findInst [get_full_name [get_cells -of_objects $tile_pin]]]
  set pin_box [[$tile findITerm [get_property $tile_pin lib_pin_name]] getBBox]
  set tile_box [$tile getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$pin_box yMin] <= [$tile_box yMin]} {
    set y [expr {[$tile_box yMin] - $gap}]
  } else {
    set y [expr {[$tile_box yMax] + $gap - $row_height}]
  }
  $inst setLocation $x $y
}
puts "clamps at their tile pins: [llength $clamps]"

# Repair
# scan_en and test_mode are held by case analysis, yet they reach every
# clock gate and scan flop, so their nets are buffered too.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup

# SLVT only where RVT and LVT leave setup missed
if {[worst_slack -max] < 0} {
  unset_dont_use *_SL
  set_dont_use $barred_cells
  repair_timing -setup
}

# Regions
# The legalizer keeps cells of no region out of every region, so a buffer
# that repair put inside a sideband region joins it.
set region_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $region]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  foreach box $region_boxes {
    lassign $box x_min y_min x_max y_max region
    if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
      $region addInst $inst
      break
    }
  }
}

check_macros
detailed_placement
check_placement

# Flavours, with SLVT held to a quarter of the cells (taps aside)
set flavours {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [[$inst getMaster] isBlock]} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr flavours $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
puts [format "eumelanin_pfe: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%%)" $cells \
  [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] [expr {100.0 * [dict get $flavours SL] / $cells}]]
if {[dict get $flavours SL] > 0.25 * $cells} {
  error "eumelanin_pfe: SLVT over 25% of the cells"
}

# Supplies of the placed cells
global_connect
check_supplies
foreach net {VDD VDD_SW VSS} {
  check_power_grid -net $net
}

# Reports
set reports $results/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/3_3_setup_SS.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/3_3_hold_SS.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_3_electrical.txt
report_design_area > $reports/3_3_area.txt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area

# An endpoint that no constraint reaches would go unseen at sign-off
check_endpoints

write_db $results/3_3_place.odb
write_def $results/3_3_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $results/3_3_place.v

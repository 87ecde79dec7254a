# eumelanin_pfe repair and detailed placement

source flow/eumelanin_pfe/load.tcl
source flow/eumelanin_pfe/settings.tcl
open_stage 3_3_spares.odb

set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use [concat $barred_cells *_SL]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clamps at their tile pins
set clamps [clamp_sites]
foreach {inst x y} $clamps {
  $inst setLocation $x $y
}
puts "clamps at their tile pins: [expr {[llength $clamps] / 3}]"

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

# Clock gates beside their registers
# Global placement leaves some gates near their enable's source, up to
# 150 um from the registers they clock. Each moves to the median of its
# registers here, while legalization can still make room for it. Moved
# after the rows are full, the gate of the gather register was carried to
# the far side of a tile row, 94 um from its registers.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set middle [expr {[llength $xs] / 2}]
  $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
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

# Bottom pins clear of the grid's vias
# The M5 straps reach the die's edge, and their vias to the bottom rail land
# on M3, where the bottom pins are. A pin within reach of a pair of straps
# moves along the edge to the nearer side of the pair, and on past any pin
# already there.
set pitch [expr {round($grid_m5_pitch * $dbu)}]
set offset [expr {round($grid_m5_offset * $dbu)}]
set pair [expr {round((2 * $grid_m5_width + $grid_m5_spacing) * $dbu)}]
set reach [expr {round($pin_grid_clearance * $dbu)}]
set gap [expr {round($pin_gap * $dbu)}]
set m3 [[ord::get_db_tech] findLayer M3]
set bottom_pins {}
foreach port [$block getBTerms] {
  foreach bpin [$port getBPins] {
    set box [$bpin getBBox]
    if {[$box yMin] > 0 || [[lindex [$bpin getBoxes] 0] getTechLayer] ne $m3} continue
    dict set bottom_pins [$port getName] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set moved 0
dict for {name x} $bottom_pins {
  set phase [expr {($x - $offset) % $pitch}]
  if {$phase < $pair / 2} {
    set step -1
    set x [expr {$x - $phase - $reach}]
  } elseif {$phase < $pair + $reach} {
    set step 1
    set x [expr {$x - $phase + $pair + $reach}]
  } elseif {$phase > $pitch - $reach} {
    set step -1
    set x [expr {$x - $phase + $pitch - $reach}]
  } else {
    continue
  }
  set crowded 1
  while {$crowded} {
    set crowded 0
    dict for {other other_x} $bottom_pins {
      if {$other ne $name && abs($other_x - $x) < $gap} {
        set crowded 1
      }
    }
    if {$crowded} {
      set x [expr {$x + $step * $gap}]
    }
  }
  dict set bottom_pins $name $x
  place_pin -pin_name $name -layer M3 -location [list [ord::dbu_to_microns $x] 0] -force_to_die_boundary
  incr moved
}
puts "bottom pins moved clear of the grid's vias: $moved"

# Reports
set reports $results/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/3_4_setup_SS.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/3_4_hold_SS.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_4_electrical.txt
report_design_area > $reports/3_4_area.txt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area

# An endpoint that no constraint reaches would go unseen at sign-off
check_endpoints

write_db $results/3_4_place.odb
write_def $results/3_4_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $results/3_4_place.v

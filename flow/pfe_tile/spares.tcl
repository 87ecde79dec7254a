# pfe_tile spare cells: a group in each cell of a grid over the core

source flow/pfe_tile/setup.tcl
source flow/spares/spares.tcl
open_stage 3_2_scan_stitch.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set grid_width [expr {([$core xMax] - [$core xMin]) / double($dbu) / $spare_grid}]
set grid_height [expr {([$core yMax] - [$core yMin]) / double($dbu) / $spare_grid}]

proc grid_cell {x y} {
  global core_x core_y grid_width grid_height spare_grid
  set column [expr {min(max(int(($x - $core_x) / $grid_width), 0), $spare_grid - 1)}]
  set row [expr {min(max(int(($y - $core_y) / $grid_height), 0), $spare_grid - 1)}]
  return r${row}c$column
}

# Logic by grid cell
set logic {}
set members {}
foreach inst [$block getInsts] {
  if {![spare_logic $inst]} continue
  lassign [inst_centre $inst] x y
  lappend logic [list [$inst getName] $x $y]
  dict lappend members [grid_cell $x $y] [list $x $y]
}
puts "logic cells: [llength $logic]"

# Keep-outs
set die [$block getDieArea]
set edge [expr {round($spare_edge_keepout * $dbu)}]
set clock_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
set around [expr {round($spare_clock_keepout * $dbu)}]
set keepouts [list \
  [list [$die xMin] [$die yMin] [expr {[$die xMin] + $edge}] [$die yMax]] \
  [list [expr {[$die xMax] - $edge}] [$die yMin] [$die xMax] [$die yMax]] \
  [list [expr {$clock_x - $around}] [expr {$clock_y - $around}] [expr {$clock_x + $around}] [expr {$clock_y + $around}]]]

# Groups at the centroid of each grid cell's logic, numbered by row from
# the bottom, then by column
set mix [spare_mix pfe_tile every]
set cells {}
foreach {master count} $mix {
  lappend cells {*}[lrepeat $count $master]
}
spare_floor
set group 0
for {set row 0} {$row < $spare_grid} {incr row} {
  for {set column 0} {$column < $spare_grid} {incr column} {
    set points [dict get $members r${row}c$column]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    place_spare_group $group $cells $x $y $spare_rows $spare_reach $keepouts
    incr group
  }
}
global_connect

# Coverage at this stage: every logic cell has a whole group's flops and
# gates within the radius
set flop_need [spare_count $mix flop]
set gate_need [spare_count $mix gate]
set flops [spare_bar $logic [spare_points flop] $flop_need $spare_radius]
set gates [spare_bar $logic [spare_points gate] $gate_need $spare_radius]
write_spare_report $build/reports/3_3_spares.txt grid_cell [list \
  [spare_bar_line "logic cells, spare flops" $flop_need $spare_radius $flops] \
  [spare_bar_line "logic cells, spare gates" $gate_need $spare_radius $gates]]
if {[lindex $flops 1] || [lindex $gates 1]} {
  error "pfe_tile: logic cells without their spares within $spare_radius um"
}

check_supplies -floorplanning
check_constraints
write_db $build/3_3_spares.odb
write_def $build/3_3_spares.def

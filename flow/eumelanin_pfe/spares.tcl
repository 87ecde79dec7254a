# eumelanin_pfe spare cells: groups that cover the top's logic in its strips
# and channels, and the result group beside the SRAM

source flow/eumelanin_pfe/load.tcl
source flow/eumelanin_pfe/settings.tcl
source flow/spares/spares.tcl
open_stage 3_2_scan_stitch.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
spare_floor
set row_height [ord::dbu_to_microns [dict get $spare_floor row]]

# Strips and channels, from the placed tiles
set tiles [lmap inst [macros] {
  if {[[$inst getMaster] getName] ne "pfe_tile"} continue
  box_um $inst
}]
set array_left [tcl::mathfunc::min {*}[lmap tile $tiles { lindex $tile 0 }]]
set array_bottom [tcl::mathfunc::min {*}[lmap tile $tiles { lindex $tile 1 }]]
set array_right [tcl::mathfunc::max {*}[lmap tile $tiles { lindex $tile 2 }]]
set array_top [tcl::mathfunc::max {*}[lmap tile $tiles { lindex $tile 3 }]]
set lower_tiles [lsort -real -index 0 [lmap tile $tiles { if {[lindex $tile 1] != $array_bottom} continue; set tile }]]
set upper_tiles [lsort -real -index 0 [lmap tile $tiles { if {[lindex $tile 1] == $array_bottom} continue; set tile }]]
set channel_bottom [lindex $lower_tiles 0 3]
set channel_top [lindex $upper_tiles 0 1]
set vertical_channels {}
foreach row [list $lower_tiles $upper_tiles] {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    lappend vertical_channels [list [lindex $left 2] [lindex $left 1] [lindex $right 0] [lindex $left 3]]
  }
}

proc floorplan_region {x y} {
  global array_left array_bottom array_right array_top channel_bottom channel_top tiles
  if {$y < $array_bottom} {
    return bottom_strip
  } elseif {$y > $array_top} {
    return top_strip
  } elseif {$x < $array_left} {
    return left_strip
  } elseif {$x > $array_right} {
    return right_strip
  } elseif {$y >= $channel_bottom && $y <= $channel_top} {
    return central_channel
  }
  foreach tile $tiles {
    lassign $tile x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      return tile
    }
  }
  return vertical_channel
}

# Logic cells
# The clamps count at the places that the placement stage gives them, at
# their tile pins. Global placement leaves a few other cells over a tile,
# which legalization takes to the nearest free rows. They count at the
# nearest point past the tile's halo.
set clamps {}
foreach {inst x y} [clamp_sites] {
  set master [$inst getMaster]
  dict set clamps [$inst getName] [list [expr {($x + [$master getWidth] / 2.0) / $dbu}] \
    [expr {($y + [$master getHeight] / 2.0) / $dbu}]]
}
set logic {}
set moved 0
foreach inst [$block getInsts] {
  if {![spare_logic $inst]} continue
  if {[dict exists $clamps [$inst getName]]} {
    lappend logic [list [$inst getName] {*}[dict get $clamps [$inst getName]]]
    continue
  }
  lassign [inst_centre $inst] x y
  foreach tile $tiles {
    lassign $tile x_min y_min x_max y_max
    set x_min [expr {$x_min - $tile_halo - $row_height}]
    set y_min [expr {$y_min - $tile_halo - $row_height}]
    set x_max [expr {$x_max + $tile_halo + $row_height}]
    set y_max [expr {$y_max + $tile_halo + $row_height}]
    if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
      set sides [list [list [expr {$x - $x_min}] $x_min $y] [list [expr {$x_max - $x}] $x_max $y] \
        [list [expr {$y - $y_min}] $x $y_min] [list [expr {$y_max - $y}] $x $y_max]]
      lassign [lindex [lsort -real -index 0 $sides] 0] distance x y
      incr moved
    }
  }
  lappend logic [list [$inst getName] $x $y]
}
puts "logic cells: [llength $logic], [dict size $clamps] clamps at their tile pins, $moved other cells over a tile"

# Tied tile inputs
# The repair gives each tile input that a tie cell drives a tie cell of its
# own beside the pin, after this stage, so each such pin counts as a logic
# cell just past the tile's halo, where that tie cell will stand.
set gap [expr {$tile_halo + $row_height}]
set tied_pins 0
foreach inst [$block getInsts] {
  if {![regexp {^TIE(LO|HI)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  foreach iterm [[[$inst findITerm [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]] getNet] getITerms] {
    set tile [$iterm getInst]
    if {![[$tile getMaster] isBlock] || ![$iterm isInputSignal]} continue
    lassign [box_um $tile] x_min y_min x_max y_max
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set y [expr {$y <= ($y_min + $y_max) / 2 ? $y_min - $gap : $y_max + $gap}]
    lappend logic [list "[$tile getName]/[[$iterm getMTerm] getName]" $x $y]
    incr tied_pins
  }
}
puts "tied tile inputs: $tied_pins"

# Sites of the clock tree's buffers
# These follow flow/eumelanin_pfe/cts.tcl, which builds the trunk from the
# clock port, the H-tree from the tile clock pins and a driver and a tap
# beside each column node. Each site is a buffer's lower-left corner.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set clock_port [$block findBTerm clk_core]
set clock_net [$clock_port getNet]
set columns {}
foreach tile [get_cells -filter "ref_name == pfe_tile"] {
  foreach iterm [[$block findInst [get_full_name $tile]] getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lassign [pin_center $iterm] x y
      dict lappend columns [format %.1f $x] [list $x $y]
    }
  }
}
set nodes {}
foreach key [lsort -real [dict keys $columns]] {
  set pins [dict get $columns $key]
  lappend nodes [list [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 0 }]] / [llength $pins]}] \
    [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 1 }]] / [llength $pins]}]]
}
set levels [list $nodes]
while {[llength [lindex $levels end]] > 1} {
  set upper {}
  foreach {left right} [lindex $levels end] {
    lappend upper [list [expr {([lindex $left 0] + [lindex $right 0]) / 2}] \
      [expr {([lindex $left 1] + [lindex $right 1]) / 2}]]
  }
  lappend levels $upper
}
lassign [lindex $levels end 0] root_x root_y

set tree_sites {}
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [$port_box xMax]]
set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set trunk_y [expr {max($port_y, $clock_trunk_height)}]
set run_x [expr {abs($root_x - $port_x)}]
set trunk_length [expr {$run_x + abs($root_y - $trunk_y)}]
set steps [expr {int(ceil($trunk_length / $clock_trunk_step))}]
lappend tree_sites [list $port_x $port_y $clock_trunk_cell]
for {set step 1} {$step < $steps} {incr step} {
  set along [expr {$trunk_length * $step / $steps}]
  if {$along <= $run_x} {
    lappend tree_sites [list [expr {$port_x + $along}] $trunk_y $clock_trunk_cell]
  } else {
    lappend tree_sites [list $root_x [expr {$trunk_y + $along - $run_x}] $clock_trunk_cell]
  }
}
lappend tree_sites [list $root_x $root_y $clock_tree_cell]
for {set level [expr {[llength $levels] - 2}]} {$level >= 0} {incr level -1} {
  set index 0
  foreach node [lindex $levels $level] {
    lassign $node x y
    lassign [lindex $levels $level+1 [expr {$index / 2}]] parent_x parent_y
    if {abs($x - $parent_x) + abs($y - $parent_y) > $clock_trunk_step} {
      lappend tree_sites [list [expr {($x + $parent_x) / 2}] [expr {($y + $parent_y) / 2}] $clock_tree_cell]
    }
    lappend tree_sites [list $x $y $clock_tree_cell]
    incr index
  }
}
foreach node $nodes {
  lassign $node x y
  lappend tree_sites [list [expr {$x - $clock_tap_offset}] $y $clock_tile_cell]
  lappend tree_sites [list [expr {$x + $clock_tap_offset}] $y $clock_tap_cell]
}
set tree_keepouts {}
foreach site $tree_sites {
  lassign $site x y master
  set width [ord::dbu_to_microns [[$db findMaster $master] getWidth]]
  lappend tree_keepouts [lmap value [list [expr {$x - $spare_tree_keepout}] [expr {$y - $spare_tree_keepout}] \
    [expr {$x + $width + $spare_tree_keepout}] [expr {$y + $row_height + $spare_tree_keepout}]] { expr {round($value * $dbu)} }]
}
puts "clock tree sites kept clear: [llength $tree_sites]"

# Candidate points
# A point on the grid is free when a row runs under it outside every
# blockage and keep-out. In a vertical channel only points beside the top's
# own cells there are free.
set columns_count [expr {int(floor($die_width / $spare_grid_step)) + 1}]
set rows_count [expr {int(floor($die_height / $spare_grid_step)) + 1}]
set free [lrepeat [expr {$columns_count * $rows_count}] 0]
set segments [dict get $spare_floor segments]
set row_ys [lsort -integer [dict keys $segments]]
set row_dbu [dict get $spare_floor row]
foreach row_y $row_ys {
  set first [expr {int(ceil(double($row_y) / $dbu / $spare_grid_step))}]
  set last [expr {int(ceil(double($row_y + $row_dbu) / $dbu / $spare_grid_step)) - 1}]
  for {set j $first} {$j <= $last} {incr j} {
    foreach segment [dict get $segments $row_y] {
      set from [expr {int(ceil([lindex $segment 0] / double($dbu) / $spare_grid_step))}]
      set to [expr {int(floor([lindex $segment 1] / double($dbu) / $spare_grid_step))}]
      for {set i $from} {$i <= $to} {incr i} {
        lset free [expr {$j * $columns_count + $i}] 1
      }
    }
  }
}
proc mark_box {box value} {
  global free columns_count rows_count spare_grid_step dbu
  lassign [lmap corner $box { expr {$corner / double($dbu) / $spare_grid_step} }] x_min y_min x_max y_max
  for {set j [expr {max(0, int(ceil($y_min)))}]} {$j <= min($rows_count - 1, int(floor($y_max)))} {incr j} {
    for {set i [expr {max(0, int(ceil($x_min)))}]} {$i <= min($columns_count - 1, int(floor($x_max)))} {incr i} {
      lset free [expr {$j * $columns_count + $i}] $value
    }
  }
}
set channel_keepouts [lmap box $vertical_channels { lmap value $box { expr {round($value * $dbu)} } }]
foreach box $channel_keepouts {
  mark_box $box 0
}
set channel_cells 0
set reach [expr {$spare_channel_reach / $spare_grid_step}]
foreach cell $logic {
  lassign $cell name x y
  if {[floorplan_region $x $y] ne "vertical_channel"} continue
  incr channel_cells
  set i [expr {$x / $spare_grid_step}]
  set j [expr {$y / $spare_grid_step}]
  for {set row [expr {int(ceil($j - $reach))}]} {$row <= int(floor($j + $reach))} {incr row} {
    for {set column [expr {int(ceil($i - $reach))}]} {$column <= int(floor($i + $reach))} {incr column} {
      set point_x [expr {$column * $spare_grid_step}]
      set point_y [expr {$row * $spare_grid_step}]
      if {hypot($column - $i, $row - $j) <= $reach && [floorplan_region $point_x $point_y] eq "vertical_channel"} {
        lset free [expr {$row * $columns_count + $column}] 1
      }
    }
  }
}
set blockages [lmap blockage [$block getBlockages] {
  set box [$blockage getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
foreach box [concat $blockages $tree_keepouts] {
  mark_box $box 0
}
puts "logic cells in the vertical channels: $channel_cells"
puts "free points: [tcl::mathop::+ {*}$free] of [llength $free]"

# Greedy cover
# Every free point counts the uncovered logic cells within the cover radius.
# Each new group takes the point with the highest count, the first in
# row order among equals, and its cells leave the counts.
set coverage [lrepeat [llength $free] 0]
proc add_disc {x y change} {
  global coverage columns_count rows_count spare_cover_radius spare_grid_step
  set radius [expr {$spare_cover_radius / $spare_grid_step}]
  set i [expr {$x / $spare_grid_step}]
  set j [expr {$y / $spare_grid_step}]
  for {set row [expr {max(0, int(ceil($j - $radius)))}]} {$row <= min($rows_count - 1, int(floor($j + $radius)))} {incr row} {
    set half [expr {sqrt($radius * $radius - ($row - $j) * ($row - $j))}]
    set from [expr {max(0, int(ceil($i - $half)))}]
    set to [expr {min($columns_count - 1, int(floor($i + $half)))}]
    set index [expr {$row * $columns_count + $from}]
    for {set column $from} {$column <= $to} {incr column} {
      lset coverage $index [expr {[lindex $coverage $index] + $change}]
      incr index
    }
  }
}
proc point_of {index} {
  global columns_count spare_grid_step
  list [expr {$index % $columns_count * $spare_grid_step}] [expr {$index / $columns_count * $spare_grid_step}]
}
foreach cell $logic {
  add_disc [lindex $cell 1] [lindex $cell 2] 1
}
# Of the given free points, the one whose farthest cell of cells {x y}
# within the cover radius is nearest, the first among equals, with that
# distance. With all set, a point must cover every cell.
proc central_point {indices cells {all 0}} {
  global spare_cover_radius
  set best -1
  set nearest Inf
  foreach index $indices {
    lassign [point_of $index] x y
    set farthest 0
    foreach cell $cells {
      set distance [expr {hypot([lindex $cell 0] - $x, [lindex $cell 1] - $y)}]
      if {$distance > $spare_cover_radius && $all} {
        set farthest Inf
        break
      }
      if {$distance <= $spare_cover_radius && $distance > $farthest} {
        set farthest $distance
        if {$farthest >= $nearest} break
      }
    }
    if {$farthest < $nearest} {
      set nearest $farthest
      set best $index
    }
  }
  list $best $nearest
}

set uncovered [lmap cell $logic { lrange $cell 1 2 }]
set points {}
while {[llength $uncovered]} {
  set count 0
  foreach covered $coverage allowed $free {
    if {$allowed && $covered > $count} {
      set count $covered
    }
  }
  if {$count == 0} {
    error "[llength $uncovered] logic cells lie beyond $spare_cover_radius um of every free point: [lrange $uncovered 0 9]"
  }
  set ties {}
  set index 0
  foreach covered $coverage allowed $free {
    if {$allowed && $covered == $count} {
      lappend ties $index
    }
    incr index
  }
  set near [lmap index $ties { lindex [point_of $index] 0 }]
  set x_min [expr {[tcl::mathfunc::min {*}$near] - $spare_cover_radius}]
  set x_max [expr {[tcl::mathfunc::max {*}$near] + $spare_cover_radius}]
  set near [lmap index $ties { lindex [point_of $index] 1 }]
  set y_min [expr {[tcl::mathfunc::min {*}$near] - $spare_cover_radius}]
  set y_max [expr {[tcl::mathfunc::max {*}$near] + $spare_cover_radius}]
  set near [lmap cell $uncovered {
    lassign $cell x y
    if {$x < $x_min || $x > $x_max || $y < $y_min || $y > $y_max} continue
    set cell
  }]
  lassign [point_of [lindex [central_point $ties $near] 0]] point_x point_y
  lappend points [list $point_x $point_y]
  set left {}
  foreach cell $uncovered {
    lassign $cell x y
    if {hypot($x - $point_x, $y - $point_y) <= $spare_cover_radius} {
      add_disc $x $y -1
    } else {
      lappend left $cell
    }
  }
  set uncovered $left
}
puts "greedy cover: [llength $points] groups"

# Pairs merged
# Where one free point covers every cell that only two groups cover, those
# two become one group there, at the point whose farthest such cell is
# nearest. A pinned group keeps its point. Pairs are tried nearest first,
# until no pair merges.
proc merge_groups {points pinned} {
  global logic spare_cover_radius spare_grid_step columns_count rows_count free
  set merged 1
  while {$merged} {
    set merged 0
    set alone_by_groups {}
    foreach cell $logic {
      lassign $cell name x y
      set groups {}
      set index 0
      foreach point $points {
        if {hypot($x - [lindex $point 0], $y - [lindex $point 1]) <= $spare_cover_radius} {
          lappend groups $index
        }
        incr index
      }
      if {[llength $groups] <= 2} {
        dict lappend alone_by_groups $groups [list $x $y]
      }
    }
    set pairs {}
    for {set a 0} {$a < [llength $points]} {incr a} {
      for {set b [expr {$a + 1}]} {$b < [llength $points]} {incr b} {
        lassign [lindex $points $a] a_x a_y
        lassign [lindex $points $b] b_x b_y
        lappend pairs [list [expr {hypot($a_x - $b_x, $a_y - $b_y)}] $a $b]
      }
    }
    foreach pair [lsort -real -index 0 $pairs] {
      lassign $pair distance a b
      set alone {}
      foreach groups [list $a $b [list $a $b]] {
        if {[dict exists $alone_by_groups $groups]} {
          lappend alone {*}[dict get $alone_by_groups $groups]
        }
      }
      if {$a == $pinned || $b == $pinned} {
        lassign [lindex $points $pinned] x y
        set candidates [expr {round($y / $spare_grid_step) * $columns_count + round($x / $spare_grid_step)}]
      } elseif {[llength $alone] == 0} {
        set candidates {}
      } else {
        set xs [lmap cell $alone { lindex $cell 0 }]
        set ys [lmap cell $alone { lindex $cell 1 }]
        set i_from [expr {max(0, int(ceil(([tcl::mathfunc::max {*}$xs] - $spare_cover_radius) / $spare_grid_step)))}]
        set i_to [expr {min($columns_count - 1, int(floor(([tcl::mathfunc::min {*}$xs] + $spare_cover_radius) / $spare_grid_step)))}]
        set j_from [expr {max(0, int(ceil(([tcl::mathfunc::max {*}$ys] - $spare_cover_radius) / $spare_grid_step)))}]
        set j_to [expr {min($rows_count - 1, int(floor(([tcl::mathfunc::min {*}$ys] + $spare_cover_radius) / $spare_grid_step)))}]
        set candidates {}
        for {set j $j_from} {$j <= $j_to} {incr j} {
          for {set i $i_from} {$i <= $i_to} {incr i} {
            if {[lindex $free [expr {$j * $columns_count + $i}]]} {
              lappend candidates [expr {$j * $columns_count + $i}]
            }
          }
        }
      }
      if {[llength $alone] == 0 && $a != $pinned && $b != $pinned} {
        set best [lindex $points $a]
      } else {
        lassign [central_point $candidates $alone 1] index farthest
        set best [expr {$index < 0 ? "" : [point_of $index]}]
      }
      if {$best ne ""} {
        set keep [expr {$b == $pinned ? $b : $a}]
        set drop [expr {$b == $pinned ? $a : $b}]
        lset points $keep $best
        set points [lreplace $points $drop $drop]
        if {$pinned > $drop} {
          incr pinned -1
        }
        set merged 1
        puts [format "merged two groups %.1f um apart into one at %.1f %.1f" $distance {*}$best]
        break
      }
    }
  }
  list $points $pinned
}
lassign [merge_groups $points -1] points
puts "after merging: [llength $points] groups"

# Result group
# The result registers drive res_valid, res_action and res_tag through
# buffers and inverters. The group whose farthest result register lies
# nearest carries the result mix if that register lies within reach, or a
# group of its own stands at the free point where the farthest one lies
# nearest.
set result_registers {}
foreach port [get_ports {res_valid res_action[*] res_tag[*]}] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "nothing drives [get_full_name $port] through buffers"
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      dict set result_registers [$driver getName] [inst_centre $driver]
      break
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      error "[get_full_name $port] reaches [$driver getName], no buffer, inverter or register"
    }
    set net [[$driver findITerm A] getNet]
  }
}
set result_x [expr {[tcl::mathop::+ {*}[lmap {name point} $result_registers { lindex $point 0 }]] / [dict size $result_registers]}]
set result_y [expr {[tcl::mathop::+ {*}[lmap {name point} $result_registers { lindex $point 1 }]] / [dict size $result_registers]}]
proc farthest_register {x y} {
  global result_registers
  tcl::mathfunc::max {*}[lmap {name point} $result_registers {
    expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}
  }]
}
set result_group -1
set nearest Inf
set index 0
foreach point $points {
  set distance [farthest_register {*}$point]
  if {$distance < $nearest} {
    set nearest $distance
    set result_group $index
  }
  incr index
}
puts [format "result registers: %d, centroid %.1f %.1f, farthest from the best group %.1f um" \
  [dict size $result_registers] $result_x $result_y $nearest]
if {$nearest > $spare_result_cover} {
  set nearest Inf
  set best {}
  set index 0
  foreach allowed $free {
    if {$allowed} {
      lassign [point_of $index] x y
      if {hypot($x - $result_x, $y - $result_y) < $spare_result_cover} {
        set distance [farthest_register $x $y]
        if {$distance < $nearest} {
          set nearest $distance
          set best [list $x $y]
        }
      }
    }
    incr index
  }
  lappend points $best
  set result_group [expr {[llength $points] - 1}]
  puts [format "result group of its own at %.1f %.1f, the farthest result register %.1f um away" {*}$best $nearest]
  lassign [merge_groups $points $result_group] points result_group
  puts "after merging with the result group: [llength $points] groups"
}

# Blocks
# Groups are numbered from left to right. A group keeps out of the vertical
# channels unless its point lies in one. The result group is laid out near
# square, so that its flops stay close to the result registers.
set every [spare_mix eumelanin_pfe every]
set result [spare_mix eumelanin_pfe result]
set order {}
set index 0
foreach point $points {
  lappend order [concat $point $index]
  incr index
}
set order [lsort -real -index 0 [lsort -real -index 1 $order]]
set group 0
foreach entry $order {
  lassign $entry x y index
  set mix [expr {$index == $result_group ? [concat $every $result] : $every}]
  set cells {}
  foreach {master count} $mix {
    lappend cells {*}[lrepeat $count $master]
  }
  set rows $spare_rows
  if {$index == $result_group} {
    set width [tcl::mathop::+ {*}[lmap master $cells { ord::dbu_to_microns [[$db findMaster $master] getWidth] }]]
    set rows [expr {max($spare_rows, round(sqrt($width / $row_height)))}]
    set result_prefix [format spare_g%02d $group]
  }
  set keepouts $tree_keepouts
  if {[floorplan_region $x $y] ne "vertical_channel"} {
    lappend keepouts {*}$channel_keepouts
  }
  puts [format "group %d at %.1f %.1f (%s), %d cells in %d rows" $group $x $y [floorplan_region $x $y] [llength $cells] $rows]
  place_spare_group $group $cells $x $y $rows $spare_reach $keepouts
  incr group
}
global_connect
check_supplies

# Coverage at this stage
set flop_need [spare_count $every flop]
set gate_need [spare_count $every gate]
set result_need [expr {$flop_need + [spare_count $result flop]}]
set flops [spare_points flop]
set logic_flops [spare_bar $logic $flops $flop_need $spare_radius]
set logic_gates [spare_bar $logic [spare_points gate] $gate_need $spare_radius]
set registers [lmap {name point} $result_registers { list $name {*}$point }]
set result_flops [spare_bar $registers $flops $result_need $spare_result_radius]
file mkdir $results/reports
write_spare_report $results/reports/3_3_spares.txt floorplan_region [list \
  [spare_bar_line "logic cells, spare flops" $flop_need $spare_radius $logic_flops] \
  [spare_bar_line "logic cells, spare gates" $gate_need $spare_radius $logic_gates] \
  [spare_bar_line "result registers, spare flops" $result_need $spare_result_radius $result_flops] \
  "result group: [string range $result_prefix 6 end]"]
if {[lindex $logic_flops 1] || [lindex $logic_gates 1] || [lindex $result_flops 1]} {
  error "logic cells or result registers without their spares within reach"
}

check_endpoints
write_db $results/3_3_spares.odb
write_def $results/3_3_spares.def

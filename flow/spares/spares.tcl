# Spare cell groups: mix, blocks of rows, tie-offs, coverage and report

# Cells of a group kind (every, result) at a level, as {master count ...}
proc spare_mix {level kind} {
  set channel [open flow/spares/groups.csv]
  set header [gets $channel]
  if {$header ne "level,group,cell,count"} {
    close $channel
    error "flow/spares/groups.csv: header is not level,group,cell,count"
  }
  set mix {}
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] row_level group cell count
    if {$row_level eq $level && $group eq $kind} {
      lappend mix $cell $count
    }
  }
  close $channel
  return $mix
}

# Logic as scripts/cell_counts.py counts it: no macro, tap, fill, spare, hold
# cell, clock tree or repair buffer
proc spare_logic {inst} {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|DECAP|FILLER)} $cell] || [regexp {^(spare_|hold)} $name]} {
    return 0
  }
  if {[regexp {^(ICG|BUF|INV|HB)} $cell] && [regexp {^(clkbuf|clock_|cts|clk)} $name]} {
    return 0
  }
  expr {![regexp {^(rebuffer|load_slew|split|wire|max_length|input\d|output\d|remap)} $name]}
}

# Centre of an instance (um)
proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc spare_role {master} {
  foreach {pattern role} {^SDF flop ^NAND nand ^NOR nor ^AOI aoi ^OAI oai ^XOR xor ^INV inv ^BUF buf ^ICG icg
                          ^TIELO tie} {
    if {[regexp $pattern $master]} {
      return $role
    }
  }
  error "no spare role for $master"
}

# Rows, taken sites and regions, read once before the first group
proc spare_floor {} {
  global spare_floor
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set segments {}
  set orients {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    dict set orients [$box yMin] [$row getOrient]
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      set box [$inst getBBox]
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set regions {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $region]
    }
  }
  set spare_floor [dict create site [$site getWidth] row [$site getHeight] segments $segments \
    orients $orients taken $taken regions $regions groups {}]
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc inside {a b} {
  expr {[lindex $a 0] >= [lindex $b 0] && [lindex $a 2] <= [lindex $b 2] &&
        [lindex $a 1] >= [lindex $b 1] && [lindex $a 3] <= [lindex $b 3]}
}

# Places one group as a block of rows centred as near x y (um) as the
# floor allows, within reach (um), clear of the keep-out boxes (dbu).
# cells is {master ...} in the order of the mix. Every input joins the tie
# cell's net and the cells are fixed. Returns the instances.
proc place_spare_group {group cells x y rows reach keepouts} {
  global spare_floor
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set site [dict get $spare_floor site]
  set height [dict get $spare_floor row]
  set segments [dict get $spare_floor segments]

  # Names in mix order, then rows filled widest cell first into the
  # narrowest row
  set prefix [format spare_g%02d $group]
  set named {}
  set counts {}
  foreach master $cells {
    set role [spare_role $master]
    set index [expr {[dict exists $counts $role] ? [dict get $counts $role] : 0}]
    dict set counts $role [expr {$index + 1}]
    set width [[$db findMaster $master] getWidth]
    lappend named [list ${prefix}_$role$index $master $width]
  }
  set row_cells [lrepeat $rows {}]
  set row_widths [lrepeat $rows 0]
  foreach cell [lsort -integer -decreasing -index 2 $named] {
    set row 0
    for {set k 1} {$k < $rows} {incr k} {
      if {[lindex $row_widths $k] < [lindex $row_widths $row]} {
        set row $k
      }
    }
    lset row_cells $row [concat [lindex $row_cells $row] [list $cell]]
    lset row_widths $row [expr {[lindex $row_widths $row] + [lindex $cell 2]}]
  }
  set width [tcl::mathfunc::max {*}$row_widths]

  # Flops in the middle of their rows, nearest the group's centre, since
  # the flop bars are the tighter ones
  set row_cells [lmap cells $row_cells {
    set flops [lsearch -all -inline -regexp -index 0 $cells {_flop\d+$}]
    set others [lsearch -all -inline -not -regexp -index 0 $cells {_flop\d+$}]
    set half [expr {[llength $others] / 2}]
    concat [lrange $others 0 $half-1] $flops [lrange $others $half end]
  }]

  # Obstacles near the target
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set margin [expr {round($reach * $dbu) + $width + $rows * $height}]
  set near [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]
  set obstacles {}
  foreach box [concat [dict get $spare_floor taken] $keepouts] {
    if {[overlaps $box $near]} {
      lappend obstacles $box
    }
  }
  set row_ys [lsort -integer [dict keys $segments]]
  set first_row [lindex $row_ys 0]
  set x0 [expr {round(double($x - $width / 2) / $site) * $site}]
  set y0 [expr {$first_row + round(double($y - $rows * $height / 2 - $first_row) / $height) * $height}]

  # Trial positions, nearest first
  set steps_x [expr {int($reach * $dbu / $site)}]
  set steps_y [expr {int($reach * $dbu / $height)}]
  set offsets {}
  for {set dy -$steps_y} {$dy <= $steps_y} {incr dy} {
    for {set dx -$steps_x} {$dx <= $steps_x} {incr dx} {
      set distance [expr {hypot($dx * $site, $dy * $height)}]
      if {$distance <= $reach * $dbu} {
        lappend offsets [list $distance $dy $dx]
      }
    }
  }
  set found 0
  foreach offset [lsort -real -index 0 $offsets] {
    lassign $offset distance dy dx
    set left [expr {$x0 + $dx * $site}]
    set bottom [expr {$y0 + $dy * $height}]
    set boxes [place_spare_trial $row_cells $row_widths $width $left $bottom $obstacles]
    if {[llength $boxes] == 0} continue
    set block_box [list [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 2 }]] $bottom \
      [tcl::mathfunc::max {*}[lmap box $boxes { expr {[lindex $box 2] + [lindex $box 4]} }]] \
      [expr {$bottom + $rows * $height}]]
    set region NULL
    set clear 1
    foreach entry [dict get $spare_floor regions] {
      set region_box [lrange $entry 0 3]
      if {[inside $block_box $region_box]} {
        set region [lindex $entry 4]
      } elseif {[overlaps $block_box $region_box]} {
        set clear 0
      }
    }
    if {$clear} {
      set found 1
      break
    }
  }
  if {!$found} {
    error [format "%s: no free block of %d rows within %.1f um of %.2f %.2f" $prefix $rows $reach \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }

  # Cells, tie net and fixed places
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  set insts {}
  foreach entry $boxes {
    lassign $entry name master left bottom
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient [dict get $spare_floor orients $bottom]
    $inst setLocation $left $bottom
    $inst setPlacementStatus LOCKED
    if {$region ne "NULL"} {
      $region addInst $inst
    }
    lappend insts $inst
  }
  foreach inst $insts {
    set tie [expr {[spare_role [[$inst getMaster] getName]] eq "tie"}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq ($tie ? "OUTPUT" : "INPUT")} {
        $iterm connect $tie_net
      }
    }
  }

  # The flops and the clock gate stay free of dont_touch, which would stop
  # the tree builder (ODB-0370). Fixed, they move no more than the rest.
  foreach inst $insts {
    if {[spare_role [[$inst getMaster] getName]] ni {flop icg}} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
  set_dont_touch [get_nets [$tie_net getName]]
  dict lappend spare_floor taken $block_box
  dict lappend spare_floor groups [list $prefix $insts $region]
  return $insts
}

# Boxes {name master x y width} of a block at left bottom, or none where a
# cell would leave its row or meet an obstacle. A row steps over a tap, two
# sites wide, and over nothing wider than three sites.
proc place_spare_trial {row_cells row_widths width left bottom obstacles} {
  global spare_floor
  set site [dict get $spare_floor site]
  set height [dict get $spare_floor row]
  set boxes {}
  foreach cells $row_cells row_width $row_widths {
    if {![dict exists $spare_floor segments $bottom]} {
      return {}
    }
    set start [expr {$left + ($width - $row_width) / 2 / $site * $site}]
    set cell_x $start
    set row_obstacles [lmap box $obstacles {
      if {[lindex $box 1] >= $bottom + $height || [lindex $box 3] <= $bottom} continue
      set box
    }]
    foreach cell $cells {
      lassign $cell name master cell_width
      set box [list $cell_x $bottom [expr {$cell_x + $cell_width}] [expr {$bottom + $height}]]
      foreach obstacle $row_obstacles {
        if {[overlaps $box $obstacle]} {
          if {[lindex $obstacle 2] - [lindex $obstacle 0] > 3 * $site} {
            return {}
          }
          set cell_x [expr {([lindex $obstacle 2] + $site - 1) / $site * $site}]
          set box [list $cell_x $bottom [expr {$cell_x + $cell_width}] [expr {$bottom + $height}]]
        }
      }
      foreach obstacle $row_obstacles {
        if {[overlaps $box $obstacle]} {
          return {}
        }
      }
      set in_row 0
      foreach segment [dict get $spare_floor segments $bottom] {
        if {[lindex $segment 0] <= $cell_x && $cell_x + $cell_width <= [lindex $segment 1]} {
          set in_row 1
        }
      }
      if {!$in_row} {
        return {}
      }
      lappend boxes [list $name $master $cell_x $bottom $cell_width]
      incr cell_x $cell_width
    }
    incr bottom $height
  }
  return $boxes
}

# Centres {x y ...} of the placed spares of a kind: flop or gate (two inputs
# or more, as the capacity bars count them)
proc spare_points {kind} {
  global spare_floor
  set pattern [expr {$kind eq "flop" ? {^SDF} : {^(NAND2|NOR2|AOI|OAI|XOR)}}]
  set points {}
  foreach group [dict get $spare_floor groups] {
    foreach inst [lindex $group 1] {
      if {[regexp $pattern [[$inst getMaster] getName]]} {
        lappend points {*}[inst_centre $inst]
      }
    }
  }
  return $points
}

# A capacity bar over items {name x y}: the distance from each to its
# need-th nearest point. Returns {items short worst_name worst_distance}.
proc spare_bar {items points need radius} {
  set short 0
  set worst_name ""
  set worst -1
  foreach item $items {
    lassign $item name x y
    set distances {}
    foreach {point_x point_y} $points {
      lappend distances [expr {hypot($point_x - $x, $point_y - $y)}]
    }
    set reach [lindex [lsort -real $distances] [expr {$need - 1}]]
    if {$reach eq ""} {
      set reach Inf
    }
    if {$reach > $radius} {
      incr short
    }
    if {$reach > $worst} {
      set worst $reach
      set worst_name $name
    }
  }
  list [llength $items] $short $worst_name $worst
}

# Spares of a kind in a mix {master count ...}
proc spare_count {mix kind} {
  set pattern [expr {$kind eq "flop" ? {^SDF} : {^(NAND2|NOR2|AOI|OAI|XOR)}}]
  set count 0
  foreach {master number} $mix {
    if {[regexp $pattern $master]} {
      incr count $number
    }
  }
  return $count
}

# Centre of a group's cells (um)
proc spare_group_centre {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Groups with their region (region_of x y), centre and cells, then the
# given lines, into the report and the log
proc write_spare_report {file region_of lines} {
  global spare_floor
  set report [list [format "%-6s %-18s %9s %9s %6s %9s" group region x_um y_um cells area_um2]]
  set total_cells 0
  set total_area 0.0
  foreach group [dict get $spare_floor groups] {
    lassign $group prefix insts
    set area 0.0
    foreach inst $insts {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    lassign [spare_group_centre $insts] x y
    lappend report [format "%-6s %-18s %9.2f %9.2f %6d %9.3f" [string range $prefix 6 end] \
      [{*}$region_of $x $y] $x $y [llength $insts] $area]
    incr total_cells [llength $insts]
    set total_area [expr {$total_area + $area}]
  }
  set standard_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match spare_* [$inst getName]]} continue
    set standard_area [expr {$standard_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  lappend report "" [format "spares: %d groups, %d cells, %.3f um2, %.2f%% of the %.1f um2 of other standard cells" \
    [llength [dict get $spare_floor groups]] $total_cells $total_area [expr {100 * $total_area / $standard_area}] \
    $standard_area]
  lappend report {*}$lines
  set channel [open $file w]
  puts $channel [join $report "\n"]
  close $channel
  puts [join $report "\n"]
}

# A bar's line for the report
proc spare_bar_line {what need radius bar} {
  lassign $bar count short name worst
  format "%s: %d of %d with %d within %g um, worst %s at %.1f um" $what [expr {$count - $short}] $count $need \
    $radius $name $worst
}

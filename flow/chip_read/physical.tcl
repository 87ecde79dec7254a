# The top's LEF abstract placed on a die and routed to from chip pins

set platform $::env(PLATFORM_DIR)
set out $::env(CHIP_READ_OUT)
file mkdir $out
set results [open $out/physical.txt w]
set failures 0

proc result {status text} {
  global results failures
  puts "$status $text"
  puts $results "$status $text"
  if {$status eq "FAIL"} {
    incr failures
  }
}

proc first {items {count 6}} {
  join [lrange $items 0 [expr {$count - 1}]] {, }
}

# Views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $::env(CHIP_READ_LEF)
read_verilog $::env(CHIP_READ_NETLIST)
link_design chip_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inst [$block findInst u_pfe]
set master [$inst getMaster]
set width [$master getWidth]
set height [$master getHeight]
set block_width [ord::dbu_to_microns $width]
set block_height [ord::dbu_to_microns $height]

# Die and block
# The block's origin is a multiple of 8.64 um, the least common multiple of
# every track pitch and of the site, so that the chip's tracks cross the
# block as the block's own did.
set margin [expr {3 * 8.64}]
set die_width [expr {$block_width + 2 * $margin}]
set die_height [expr {$block_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

place_macro -macro_name u_pfe -location [list $margin $margin] -orientation R0 -exact
$inst setPlacementStatus FIRM
lassign [$inst getLocation] origin_x origin_y
if {$origin_x != round($margin * $dbu) || $origin_y != round($margin * $dbu) || [$inst getOrient] ne "R0"} {
  result FAIL "placement: u_pfe at ($origin_x, $origin_y) [$inst getOrient] in database units, not at ($margin, $margin) um R0"
}
puts [format "die %.2f x %.2f um, block %.2f x %.2f um at (%.2f, %.2f) um" \
  $die_width $die_height $block_width $block_height $margin $margin]

# Pin checks
# A signal pin passes when one of its shapes lies inside the outline with a
# side on it, on a layer whose preferred direction crosses that edge, and
# with its centre on one of the chip's tracks of that layer and direction.
# The supplies are reached from the bumps and are left out.
proc tracks {layer direction} {
  global block track_sets
  set key [$layer getName],$direction
  if {![info exists track_sets($key)]} {
    set grid [$block findTrackGrid $layer]
    set track_sets($key) [dict create]
    if {$grid ne "NULL"} {
      foreach coordinate [expr {$direction eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}] {
        dict set track_sets($key) $coordinate 1
      }
    }
  }
  return $track_sets($key)
}

set signal_pins 0
set off_edge {}
set off_track {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set on_edge 0
  set on_track 0
  set faults {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [$shape getTechLayer]
      if {$layer eq "NULL"} continue
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} continue
      set edges {}
      foreach {edge touches} [list left [expr {$x0 == 0}] right [expr {$x1 == $width}] \
                                lower [expr {$y0 == 0}] upper [expr {$y1 == $height}]] {
        if {$touches} {
          lappend edges $edge
        }
      }
      if {[llength $edges]} {
        set on_edge 1
      }
      foreach edge $edges {
        set across [expr {$edge in {left right} ? "HORIZONTAL" : "VERTICAL"}]
        if {[$layer getDirection] ne $across} {
          lappend faults "[$layer getName] runs along the $edge edge"
          continue
        }
        if {$across eq "HORIZONTAL"} {
          set centre [expr {$origin_y + ($y0 + $y1) / 2.0}]
          set axis y
        } else {
          set centre [expr {$origin_x + ($x0 + $x1) / 2.0}]
          set axis x
        }
        if {$centre == int($centre) && [dict exists [tracks $layer $across] [expr {int($centre)}]]} {
          set on_track 1
        } else {
          lappend faults [format "%s centre at %s = %.4f um on the chip, between tracks" [$layer getName] $axis \
            [expr {$centre / double($dbu)}]]
        }
      }
    }
  }
  if {!$on_edge} {
    lappend off_edge [$mterm getName]
  } elseif {!$on_track} {
    lappend off_track "[$mterm getName] ([join [lsort -unique $faults] {, }])"
  }
}

if {[llength $off_edge]} {
  result FAIL "pins on the edge: [llength $off_edge] of $signal_pins signal pins touch no edge of the outline\
    ([first $off_edge])"
} else {
  result PASS "pins on the edge: $signal_pins signal pins"
}
if {[llength $off_track]} {
  result FAIL "pins on tracks: [llength $off_track] of $signal_pins signal pins off track ([first $off_track])"
} else {
  result PASS "pins on tracks: $signal_pins signal pins"
}

# Global route
place_pins -hor_layers M4 -ver_layers M3 -corner_avoidance 5
set_routing_layers -signal M2-M7

set signal_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
    lappend signal_nets $net
  }
}

if {[catch {global_route -congestion_report_file $out/congestion.rpt -guide_file $out/route.guide} message]} {
  set routed 0
  result FAIL "global route: stopped with $message, see the log"
} else {
  set routed 1
  set guided [dict create]
  set channel [open $out/route.guide]
  while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+)$} $line -> name] && $name ni {( )}} {
      dict set guided $name 1
    }
  }
  close $channel
  set unguided [lmap net $signal_nets {
    if {[dict exists $guided [$net getName]]} continue
    $net getName
  }]
  if {[llength $unguided]} {
    result FAIL "global route: [llength $unguided] of [llength $signal_nets] nets without a route ([first $unguided])"
  } else {
    result PASS "global route: [llength $signal_nets] nets routed, no overflow"
  }
}

# Detailed route
# Only here do the pins' own shapes and the block's obstructions count.
if {$routed && [catch {detailed_route -output_drc $out/route_drc.rpt -verbose 0} message]} {
  result FAIL "detailed route: stopped with $message, see the log"
} elseif {$routed} {
  set kinds [dict create]
  set beyond [dict create]
  set violations 0
  set hit {}
  set channel [open $out/route_drc.rpt]
  while {[gets $channel line] >= 0} {
    if {[regexp {violation type: (.+)$} $line -> kind]} {
      incr violations
    } elseif {[regexp {srcs:.*net:(\S+)} $line -> net]} {
      lappend hit $net
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
                 -> x0 y0 x1 y1 layer]} {
      dict incr kinds "$kind on $layer"
      foreach {edge outside} [list left [expr {$x0 < $margin}] right [expr {$x1 > $margin + $block_width}] \
                                 lower [expr {$y0 < $margin}] upper [expr {$y1 > $margin + $block_height}]] {
        if {$outside} {
          dict incr beyond $edge
        }
      }
    }
  }
  close $channel
  set unwired [lmap net $signal_nets {
    if {[$net getWire] ne "NULL"} continue
    $net getName
  }]
  if {$violations || [llength $unwired]} {
    set counts [join [lmap {kind count} $kinds { set text "$count $kind" }] {, }]
    set places [join [lmap {edge count} $beyond { set text "$count beyond the block's $edge edge" }] {, }]
    result FAIL "detailed route: $violations violations ($counts; [expr {$places eq {} ? {none outside the block} : $places}])\
      on [llength [lsort -unique $hit]] nets ([first [lsort -unique -dictionary $hit]]),\
      [llength $unwired] of [llength $signal_nets] nets without wires"
  } else {
    result PASS "detailed route: [llength $signal_nets] nets wired, no violations"
  }
}

close $results
if {$failures} {
  exit 1
}

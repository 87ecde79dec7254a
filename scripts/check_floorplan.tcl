# Floorplan and scan targets of a placed level (pfe_tile or eumelanin_pfe)
# LEVEL=NAME DEF=PLACED.def TILE_LEF=pfe_tile.lef openroad -exit check_floorplan.tcl

set level $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
if {$level eq "eumelanin_pfe"} {
  read_lef $::env(TILE_LEF)
  read_lef $platform/lef/fakeram7_128x64.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
  expr {double($value) / $::dbu}
}

proc judge {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# Box of an instance or a pin in um: x_min y_min x_max y_max
proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Edge of the die that a port lies on
proc port_edge {port} {
  set die [[ord::get_db_block] getDieArea]
  set box [$port getBBox]
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  return inside
}

proc port_layer {port} {
  set layers {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  lsort -unique $layers
}

# Ports whose names match a pattern, each on the given edge
proc check_edge {patterns edge} {
  set wrong {}
  set count 0
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$port getName]]} {
        incr count
        if {[port_edge $port] ne $edge} {
          lappend wrong "[$port getName] ([port_edge $port])"
        }
        break
      }
    }
  }
  judge [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count pins $patterns on the $edge edge[expr {[llength $wrong] ? ", not: [lrange $wrong 0 4]" : ""}]"
}

# Highest metal of the signal pins
proc check_pin_layers {top_layer} {
  set tech [[ord::get_db] getTech]
  set limit [[$tech findLayer $top_layer] getRoutingLevel]
  set above {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    foreach layer [port_layer $port] {
      if {[[$tech findLayer $layer] getRoutingLevel] > $limit} {
        lappend above "[$port getName] on $layer"
      }
    }
  }
  judge [expr {[llength $above] == 0}] "signal pins on $top_layer or below[expr {[llength $above] ? ", not: [lrange $above 0 4]" : ""}]"
}

# Standard cell area over the core less the macros
proc check_utilization {low high} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set free [expr {[um [$core dx]] * [um [$core dy]]}]
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set free [expr {$free - $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set utilization [expr {100.0 * $cells / $free}]
  judge [expr {$utilization >= $low && $utilization <= $high}] \
    [format "utilization %.1f%% of the free core (%.0f um2 of cells), within %g to %g%%" $utilization $cells $low $high]
}

# Clock port that drives a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return none }
    set port [lindex [$net getBTerms] 0]
    if {$port ne ""} { return [$port getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return none }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    if {[$inst findITerm $input] eq "NULL"} { return none }
    set net [[$inst findITerm $input] getNet]
  }
  return none
}

# The next scan input, or else the chain's output port, behind a net:
# searched breadth first through buffers, inverters and the scan output gate
proc next_on_chain {net} {
  set front [list $net]
  set seen {}
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set port ""
    set after {}
    foreach net $front {
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
          return [list flop $inst]
        }
        if {![$iterm isInputSignal]} continue
        if {![regexp {^(BUF|HB|INV)} $master] && ![string match scan_out_gate* [$inst getName]]} continue
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![dict exists $seen [[$out getNet] getName]]} {
            lappend after [$out getNet]
          }
        }
      }
      # A chain's last flop may also drive a functional output through
      # buffers, reached at the same depth as the scan output
      foreach term [$net getBTerms] {
        if {[$term getIoType] ne "OUTPUT"} continue
        if {$port eq "" || [string match {scan_out\[*} [$term getName]]} { set port [$term getName] }
      }
    }
    if {$port ne ""} {
      return [list port $port]
    }
    set front $after
  }
  return {}
}

# Scan chains from scan_in[c] to scan_out[c]: every scan flop on one chain,
# a chain on one clock and never ending on a synchronizer's first stage
proc check_chains {chain_bits expected_clocks} {
  set block [ord::get_db_block]
  set on_chain {}
  set flops 0
  # Spare flops stay off the chains, tied low, until a metal change uses one
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr flops }
  }
  set clocks {}
  foreach bit $chain_bits {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set members {}
    set clock_set {}
    set end ""
    while {[llength [set next [next_on_chain $net]]]} {
      lassign $next kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      if {[dict exists $on_chain [$object getName]]} break
      lappend members $object
      dict set on_chain [$object getName] $bit
      dict set clock_set [clock_source [$object findITerm CLK]] 1
      set net [[$object findITerm QN] getNet]
    }
    if {[llength $members] == 0} {
      judge 0 "chain $bit has no flops"
      continue
    }
    set last [string map {\\ {}} [[lindex $members end] getName]]
    judge [expr {$end eq "scan_out\[$bit\]"}] "chain $bit runs from scan_in\[$bit\] to [expr {$end eq "" ? "no port" : $end}] through [llength $members] flops"
    judge [expr {[dict size $clock_set] == 1}] "chain $bit on one clock: [dict keys $clock_set]"
    judge [expr {![string match *first_stage* $last]}] "chain $bit ends on $last, no synchronizer's first stage"
    lappend clocks [dict keys $clock_set]
  }
  judge [expr {[lsort $clocks] eq [lsort $expected_clocks]}] "chain clocks [lsort $clocks], as planned [lsort $expected_clocks]"
  judge [expr {[dict size $on_chain] == $flops}] "[dict size $on_chain] of $flops scan flops on the chains"
}

# Tiles of the switched domain PD_SW, from the power intent
proc switched_tiles {} {
  set upf [read [open upf/eumelanin_pfe.upf]]
  set switched {}
  regexp {create_power_domain\s+PD_SW\s+-elements\s+\{([^\}]*)\}} $upf -> switched
  judge [expr {[llength $switched] == 4}] "PD_SW holds [llength $switched] tiles: $switched"
  return $switched
}

# Loads of the switched tiles' outputs: a clamp's A pin or a switched tile's
# input. Any other load would be an always-on cell driven from VDD_SW, which
# the board can turn off.
proc check_switched_outputs {switched} {
  set block [ord::get_db_block]
  set clamp_pattern {u_align.g_clamp*u_clamp}
  set checked 0
  set clamp_nets 0
  set chain_nets 0
  set unloaded 0
  set stray {}
  foreach name $switched {
    set tile [$block findInst $name]
    foreach iterm [$tile getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      incr checked
      set driver "$name/[[$iterm getMTerm] getName]"
      set clamp_loads {}
      set tile_loads 0
      set others {}
      foreach load [[$iterm getNet] getITerms] {
        set inst [$load getInst]
        set pin "[string map {\\ {}} [$inst getName]]/[[$load getMTerm] getName]"
        if {$pin eq $driver} continue
        if {[string match $clamp_pattern [$inst getName]] && [string match AND2* [[$inst getMaster] getName]]
            && [[$load getMTerm] getName] eq "A"} {
          lappend clamp_loads $pin
        } elseif {[$inst getName] in $switched && [$load isInputSignal]} {
          incr tile_loads
        } else {
          lappend others $pin
        }
      }
      foreach port [[$iterm getNet] getBTerms] {
        lappend others "port [$port getName]"
      }
      # A net between two switched tiles carries nothing else, not even a clamp
      if {$tile_loads} {
        set others [concat $others $clamp_loads]
      }
      if {[llength $others]} {
        lappend stray "$driver to [join $others {, }]"
      } elseif {$tile_loads} {
        incr chain_nets
      } elseif {[llength $clamp_loads]} {
        incr clamp_nets
      } else {
        incr unloaded
      }
    }
  }
  set more [expr {[llength $stray] ? ", [llength $stray] with other loads: [lrange $stray 0 2]" : ""}]
  judge [expr {$checked > 0 && [llength $stray] == 0}] \
    "$checked switched tile outputs on nets: $clamp_nets into clamps, $chain_nets between switched tiles, $unloaded unloaded$more"

  # Every clamp takes its A pin from a switched tile
  set clamps 0
  set unfed {}
  foreach inst [$block getInsts] {
    if {![string match $clamp_pattern [$inst getName]]} continue
    incr clamps
    set net [[$inst findITerm A] getNet]
    set fed 0
    if {$net ne "NULL"} {
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal] && [[$candidate getInst] getName] in $switched} { set fed 1 }
      }
    }
    if {!$fed} { lappend unfed [string map {\\ {}} [$inst getName]] }
  }
  judge [expr {$clamps > 0 && [llength $unfed] == 0}] \
    "$clamps clamps, [expr {$clamps - [llength $unfed]}] fed at A by a switched tile[expr {[llength $unfed] ? ", not: [lrange $unfed 0 2]" : ""}]"
}

# Settings of a flow script: the value of a variable, or a command's words
namespace eval settings {}
proc setting {file name} {
  namespace eval ::settings [list source $file]
  set ::settings::$name
}

puts "$level: [um [[$block getDieArea] dx]] x [um [[$block getDieArea] dy]] um"

# ONLY=power_intent runs the power intent rule alone, for the routed DEF.
# Hold repair after placement can put cells on the switched tiles' outputs,
# and the placement targets no longer hold there (fill counts as cells).
set only [expr {[info exists ::env(ONLY)] ? $::env(ONLY) : ""}]
set scope [expr {$only eq "" ? "floorplan" : [string map {_ { }} $only]}]

if {$only eq "power_intent" && $level eq "eumelanin_pfe"} {
  check_switched_outputs [switched_tiles]
} elseif {$only ne ""} {
  judge 0 "ONLY=$only names no rule of $level"
} elseif {$level eq "pfe_tile"} {
  set die [$block getDieArea]
  judge [expr {[$die dx] == [$die dy]}] "the tile is square"
  check_utilization 45 62

  # Pins
  check_edge {kin_*} left
  check_edge {kout_*} right
  check_edge {clk_core tile_rst tile_id* match* scan_*} bottom
  set misaligned 0
  foreach port [$block getBTerms] {
    if {![regexp {^kin_(.*)$} [$port getName] -> field]} continue
    set twin [$block findBTerm kout_$field]
    if {[[$port getBBox] yMin] != [[$twin getBBox] yMin]} { incr misaligned }
  }
  judge [expr {$misaligned == 0}] "every kin pin level with its kout pin ($misaligned not)"

  # Layers: signals to M6, supply pins on M6
  check_pin_layers M6
  set text [read [open flow/pfe_tile/floorplan.tcl]]
  judge [regexp -- {set_routing_layers -signal M2-M6} $text] "the tile flow routes signals on M2 to M6"
  judge [regexp -- {define_pdn_grid -name core -pins M6} $text] "the tile's supply pins are on M6"

  check_chains {0 1 2 3} {clk_core clk_core clk_core clk_core}
} else {
  set settings flow/eumelanin_pfe/settings.tcl
  set die [$block getDieArea]
  judge [expr {abs([$die dx] - 2 * [$die dy]) <= 2}] "the die is a 2:1 rectangle"
  check_utilization 1 [expr {100 * [setting $settings top_logic_density]}]
  judge [expr {[setting $settings top_logic_density] <= 0.55}] "top logic placed at a density of 55% or less"

  # Tiles: two rows of four in key-chain order, the lower row mirrored
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pfe_tile"} {
      lappend tiles [list [$inst getName] {*}[box_um [$inst getBBox]] [$inst getOrient]]
    }
  }
  judge [expr {[llength $tiles] == 8}] "[llength $tiles] tiles"
  set rows {}
  foreach tile $tiles {
    dict lappend rows [lindex $tile 2] $tile
  }
  set row_bottoms [lsort -real [dict keys $rows]]
  judge [expr {[llength $row_bottoms] == 2}] "tiles in [llength $row_bottoms] rows"
  lassign $row_bottoms lower_y upper_y
  set lower [lsort -real -index 1 [dict get $rows $lower_y]]
  set upper [lsort -real -index 1 [dict get $rows $upper_y]]
  judge [expr {[lsort -unique [lmap tile $lower { lindex $tile 5 }]] eq "MX"}] "lower row mirrored (MX): [lmap tile $lower { lindex $tile 0 }]"
  judge [expr {[lsort -unique [lmap tile $upper { lindex $tile 5 }]] eq "R0"}] "upper row R0: [lmap tile $upper { lindex $tile 0 }]"

  # Key chain order: each tile's kin_valid comes from the tile on its left
  foreach row [list $lower $upper] {
    for {set column 1} {$column < [llength $row]} {incr column} {
      set left_name [lindex $row $column-1 0]
      set right_name [lindex $row $column 0]
      set net [[[$block findInst $right_name] findITerm kin_valid] getNet]
      set fed 0
      foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getName] eq $left_name && [[$iterm getMTerm] getName] eq "kout_valid"} { set fed 1 }
      }
      judge $fed "$right_name takes the key from $left_name"
    }
  }

  # Channels
  set limit [setting $settings channel_limit]
  judge [expr {$limit <= 12}] "channel limit $limit um"
  set widest 0
  foreach row [list $lower $upper] {
    for {set column 1} {$column < [llength $row]} {incr column} {
      set widest [expr {max($widest, [lindex $row $column 1] - [lindex $row $column-1 3])}]
    }
  }
  set widest [expr {max($widest, [lindex $upper 0 2] - [lindex $lower 0 4])}]
  judge [expr {$widest <= 12.0 + 1e-6}] [format "widest channel %.3f um, at most 12" $widest]

  # SRAM: right strip, R0 with its pins on the left edge facing the array
  set sram ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} { set sram $inst }
  }
  lassign [box_um [$sram getBBox]] sram_left sram_bottom sram_right sram_top
  set array_right [lindex $upper end 3]
  judge [expr {$sram_left > $array_right}] [format "SRAM in the right strip (x %.1f, array ends at %.1f)" $sram_left $array_right]
  set pins_left 0
  set pins 0
  foreach iterm [$sram getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    incr pins
    if {abs([um [[$iterm getBBox] xMin]] - $sram_left) < 0.1} { incr pins_left }
  }
  judge [expr {$pins_left == $pins}] "SRAM [$sram getOrient], $pins_left of $pins pins on its left edge, facing the encoder"

  # Keep-outs: the SRAM's halo, and no cell within a halo of a macro
  # The DEF's HALO gives left, bottom, right and top, which the reader
  # sorts into a box, so it is read from the text
  set def_text [read [open $::env(DEF)]]
  set sram_name [string map {. \\. [ \\[ ] \\]} [$sram getName]]
  set sram_halo {0 0 0 0}
  regexp "\n\\s*- $sram_name fakeram7_128x64 \[^;\]*\\+ HALO (\\d+) (\\d+) (\\d+) (\\d+)" $def_text -> halo_left halo_bottom halo_right halo_top
  if {[info exists halo_left]} {
    set sram_halo [lmap value [list $halo_left $halo_bottom $halo_right $halo_top] { um $value }]
  }
  judge [expr {[lindex $sram_halo 0] >= [setting $settings sram_pin_keepout]}] "SRAM halo $sram_halo um (left bottom right top)"
  set tile_halo [setting $settings tile_halo]
  set keep_outs [lmap tile $tiles {
    lassign $tile name left bottom right top
    list $name [expr {$left - $tile_halo}] [expr {$bottom - $tile_halo}] [expr {$right + $tile_halo}] [expr {$top + $tile_halo}]
  }]
  lappend keep_outs [list [$sram getName] [expr {$sram_left - [lindex $sram_halo 0]}] [expr {$sram_bottom - [lindex $sram_halo 1]}] \
    [expr {$sram_right + [lindex $sram_halo 2]}] [expr {$sram_top + [lindex $sram_halo 3]}]]
  # Taps and end caps stand at the ends of the cut rows, and carry no logic
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* [[$inst getMaster] getName]]} continue
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    foreach keep_out $keep_outs {
      lassign $keep_out name left bottom right top
      if {$x1 > $left + 1e-3 && $x0 < $right - 1e-3 && $y1 > $bottom + 1e-3 && $y0 < $top - 1e-3} {
        lappend intruders "[$inst getName] at $name"
      }
    }
  }
  judge [expr {[llength $intruders] == 0}] "no cell in a macro's keep-out[expr {[llength $intruders] ? ", but [llength $intruders]: [lrange $intruders 0 2]" : ""}]"

  # Pins
  check_edge {key_* rst_core_n clk_core} left
  check_edge {res_*} right
  check_edge {pm_* clk_pm rst_pm_n test_mode scan_* bist_*} bottom
  set clock_y [um [[[$block findBTerm clk_core] getBBox] yMin]]
  judge [expr {$clock_y < [lindex $lower 0 2]}] "clk_core enters at the lower-left corner (y $clock_y um)"
  check_pin_layers [setting $settings max_signal_layer]
  judge [expr {[setting $settings max_signal_layer] eq "M7"}] "top signals routed up to M7"

  # Supplies: switched tiles on VDD_SW, the rest and the SRAM on VDD, with
  # straps on M7, M8 and M9
  set switched [switched_tiles]
  foreach inst [concat [lmap tile $tiles { $block findInst [lindex $tile 0] }] [list $sram]] {
    set want [expr {[$inst getName] in $switched ? "VDD_SW" : "VDD"}]
    set net [[$inst findITerm VDD] getNet]
    judge [expr {$net ne "NULL" && [$net getName] eq $want}] "[$inst getName] VDD on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
  }
  foreach name {VDD VDD_SW VSS} {
    set layers {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} { lappend layers [[$box getTechLayer] getName] }
      }
    }
    set layers [lsort -unique $layers]
    judge [expr {[lsearch $layers M7] >= 0 && [lsearch $layers M8] >= 0 && [lsearch $layers M9] >= 0}] "$name straps on $layers"
  }

  check_switched_outputs $switched

  # Scan: three chains on clk_core and one on clk_pm, besides the tiles' own
  set core_chains [setting $settings core_chains]
  set pm_chain [setting $settings pm_chain]
  check_chains [concat $core_chains $pm_chain] [concat [lmap chain $core_chains { string cat clk_core }] clk_pm]
  set tile_chains 0
  for {set bit 0} {$bit < [lindex $core_chains 0]} {incr bit} {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    for {set depth 0} {$depth < 12 && $net ne "NULL"} {incr depth} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          incr tile_chains
        } elseif {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          set next [[$inst findITerm Y] getNet]
        }
      }
      set net $next
    }
  }
  judge [expr {$tile_chains == 4 * [llength $tiles]}] "$tile_chains tile chains reach their scan_in ports"
}

if {$failures} {
  puts "$level: $failures $scope targets missed"
  exit 1
}
puts "$level: every $scope target met"

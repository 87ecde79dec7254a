# eumelanin_pfe clock tree: trunk, H-tree to the tile clock pins, register
# trees below it, clk_pm tree

source flow/eumelanin_pfe/load.tcl
source flow/eumelanin_pfe/settings.tcl
open_stage 3_4_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layers
set_wire_rc -clock -layers {M6 M7}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

# A clock buffer at x y (um) on input_net; returns its output net
proc add_clock_buffer {name master x y input_net} {
  global db block dbu clock_buffers
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend clock_buffers $inst
  return $output
}
set clock_buffers {}

# Clock gates beside their registers
# Placement leaves some gates near their enable's source, up to 150 um from
# the registers they clock. Each moves to the median of its registers.
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  lappend gates $inst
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
detailed_placement

# Sinks of clk_core
# The tile pins take the H-tree, the SRAM joins a register leaf after the
# tree (on the macro tree it would be clocked far ahead of its registers),
# and every other sink hangs off the nearest column of the H-tree.
set clock_port [$block findBTerm clk_core]
set clock_net [$clock_port getNet]
set tile_pins {}
foreach tile [get_cells -filter "ref_name == pfe_tile"] {
  foreach iterm [[$block findInst [get_full_name $tile]] getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend tile_pins $iterm
    }
  }
}
set sram_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  if {$iterm in $tile_pins} continue
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
puts "clk_core sinks: [llength $tile_pins] tile pins, [llength $sram_pins] SRAM pins, [llength $register_pins] registers and gates"
foreach iterm [concat $tile_pins $sram_pins $register_pins] {
  $iterm disconnect
}

# Columns of tile pins
# The lower row is mirrored, so the two pins of a column face each other
# across the central channel, and the column's buffer stands between them.
set columns {}
foreach iterm $tile_pins {
  lassign [pin_center $iterm] x y
  dict lappend columns [format %.1f $x] [list $x $y $iterm]
}
set nodes {}
foreach key [lsort -real [dict keys $columns]] {
  set pins [dict get $columns $key]
  set x [tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 0 }]]
  set y [tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 1 }]]
  lappend nodes [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}] [lmap pin $pins { lindex $pin 2 }]]
}
set column_count [llength $nodes]
if {$column_count & ($column_count - 1)} {
  error "an H-tree needs a power of two of tile columns, not $column_count"
}

# H-tree levels, from the columns up to the root
# Each node lies midway between its two children, on the channel's axis.
set levels [list $nodes]
while {[llength [lindex $levels end]] > 1} {
  set upper {}
  foreach {left right} [lindex $levels end] {
    lappend upper [list [expr {([lindex $left 0] + [lindex $right 0]) / 2}] \
      [expr {([lindex $left 1] + [lindex $right 1]) / 2}] {}]
  }
  lappend levels $upper
}
lassign [lindex $levels end 0] root_x root_y
puts [format "H-tree root at %.3f %.3f, %d levels" $root_x $root_y [llength $levels]]

# Trunk
# From the corner port along the bottom strip, then up the channel under the
# root. A buffer stands at the port, and repeaters at equal steps.
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [$port_box xMax]]
set port_y [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set trunk_y [expr {max($port_y, $clock_trunk_height)}]
set run_x [expr {abs($root_x - $port_x)}]
set run_y [expr {abs($root_y - $trunk_y)}]
set trunk_length [expr {$run_x + $run_y}]
set steps [expr {int(ceil($trunk_length / $clock_trunk_step))}]
set net [add_clock_buffer clock_trunk_0 $clock_trunk_cell $port_x $port_y $clock_net]
set trunk_nets [list $net]
for {set step 1} {$step < $steps} {incr step} {
  set along [expr {$trunk_length * $step / $steps}]
  if {$along <= $run_x} {
    set x [expr {$port_x + $along}]
    set y $trunk_y
  } else {
    set x $root_x
    set y [expr {$trunk_y + $along - $run_x}]
  }
  set net [add_clock_buffer clock_trunk_$step $clock_trunk_cell $x $y $net]
  lappend trunk_nets $net
}
puts [format "trunk: %.1f um, %d buffers" $trunk_length $steps]

# H-tree buffers, from the root down
# A leg longer than the trunk's step gets a repeater at its middle, in
# every branch of that level alike.
set net [add_clock_buffer clock_h_root $clock_tree_cell $root_x $root_y $net]
set tree_nets [list $net]
set level_nets [list $net]
for {set level [expr {[llength $levels] - 2}]} {$level >= 0} {incr level -1} {
  set below {}
  set count [llength [lindex $levels $level]]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $levels $level $index] x y
    set parent_index [expr {$index / 2}]
    lassign [lindex $levels $level+1 $parent_index] parent_x parent_y
    set input [lindex $level_nets $parent_index]
    set leg [expr {abs($x - $parent_x) + abs($y - $parent_y)}]
    set name clock_h_${level}_$index
    if {$leg > $clock_trunk_step} {
      set input [add_clock_buffer ${name}_repeater $clock_tree_cell \
        [expr {($x + $parent_x) / 2}] [expr {($y + $parent_y) / 2}] $input]
      lappend tree_nets $input
    }
    set output [add_clock_buffer $name $clock_tree_cell $x $y $input]
    lappend tree_nets $output
    lappend below $output
  }
  set level_nets $below
}

# Tile drivers
# Each column node drives its two tile pins through a buffer of their own,
# so that the tiles can be delayed apart from the registers.
set tile_drivers {}
for {set index 0} {$index < $column_count} {incr index} {
  lassign [lindex $levels 0 $index] x y pins
  set net [add_clock_buffer clock_tiles_$index $clock_tile_cell [expr {$x - $clock_tap_offset}] $y [lindex $level_nets $index]]
  foreach iterm $pins {
    $iterm connect $net
  }
  lappend tree_nets $net
  lappend tile_drivers [lindex $clock_buffers end]
}

# Register taps
# Each sink goes to the nearest column's tap. A clock gate gets a driver of
# its own beside it, and the registers that no gate stops get one at their
# median, so that every group reaches its tree with the least delay and can
# be delayed by itself afterwards.
set taps {}
foreach iterm $register_pins {
  lassign [pin_center $iterm] x y
  set nearest 0
  set best Inf
  for {set index 0} {$index < $column_count} {incr index} {
    set node [lindex $levels 0 $index]
    set distance [expr {abs($x - [lindex $node 0]) + abs($y - [lindex $node 1])}]
    if {$distance < $best} {
      set best $distance
      set nearest $index
    }
  }
  dict lappend taps $nearest $iterm
}
set root_nets {}
set tap_buffers {}
set free_buffers {}
dict for {index pins} $taps {
  lassign [lindex $levels 0 $index] x y
  set tap_net [add_clock_buffer clock_tap_$index $clock_tap_cell [expr {$x + $clock_tap_offset}] $y [lindex $level_nets $index]]
  lappend tap_buffers [lindex $clock_buffers end]
  set registers {}
  foreach iterm $pins {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] gate_x gate_y
      set net [add_clock_buffer clock_gate_[llength $clock_buffers] $clock_driver_cell \
        [ord::dbu_to_microns $gate_x] [ord::dbu_to_microns $gate_y] $tap_net]
      $iterm connect $net
    } else {
      lappend registers $iterm
    }
  }
  if {[llength $registers]} {
    set xs [lmap iterm $registers { lindex [pin_center $iterm] 0 }]
    set ys [lmap iterm $registers { lindex [pin_center $iterm] 1 }]
    set middle [expr {[llength $registers] / 2}]
    set free_net [add_clock_buffer clock_free_$index $clock_driver_cell \
      [lindex [lsort -real $xs] $middle] [lindex [lsort -real $ys] $middle] $tap_net]
    lappend free_buffers [lindex $clock_buffers end]
    lappend root_nets $free_net
    foreach iterm $registers {
      $iterm connect $free_net
    }
  }
  puts "tap $index: [expr {[llength $pins] - [llength $registers]}] clock gates, [llength $registers] registers"
}

# Legal places for the new buffers
# A buffer that lands in a sideband region joins it, as the legalizer keeps
# other cells out of every region.
foreach inst $clock_buffers {
  lassign [$inst getLocation] x y
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $region addInst $inst
      }
    }
  }
}
detailed_placement
foreach inst [concat $clock_buffers $gates] {
  $inst setPlacementStatus FIRM
}

# Wires of the trunk and the H-tree
# Double width and spacing on M6 and M7, which set_routing_layers -clock
# keeps them on
create_ndr -name clock_double -width {M2:M7 *2} -spacing {M2:M7 *2}
foreach net [concat $trunk_nets $tree_nets] {
  assign_ndr -ndr clock_double -net [$net getName]
}

# Register trees
# The tree builder works below the taps, the clock gates and the clk_pm
# port alone. Every other net of the tree above stays as built here.
foreach inst $gates {
  lappend root_nets [[$inst findITerm GCLK] getNet]
}
lappend root_nets [[$block findBTerm clk_pm] getNet]
clock_tree_synthesis -clk_nets [lmap net $root_nets { $net getName }] -buf_list $clock_leaf_cells \
  -root_buf $clock_tap_cell -apply_ndr none {*}[tree_skew_options $clock_leaf_skew]
set_propagated_clock [all_clocks]

# SRAM on the nearest register leaf that no gate stops
foreach iterm $sram_pins {
  lassign [pin_center $iterm] pin_x pin_y
  set best Inf
  set leaf ""
  set open $free_buffers
  while {[llength $open]} {
    set open [lassign $open inst]
    set output [[$inst findITerm Y] getNet]
    lassign [$inst getLocation] x y
    set distance [expr {abs([ord::dbu_to_microns $x] - $pin_x) + abs([ord::dbu_to_microns $y] - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set leaf $output
    }
    foreach load [$output getITerms] {
      set next [$load getInst]
      if {[$load isInputSignal] && [string match BUF* [[$next getMaster] getName]]} {
        lappend open $next
      }
    }
  }
  $iterm connect $leaf
  puts [format "%s/%s on %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$leaf getName] $best]

  # The tree builder sized the leaf for its registers alone. With the
  # SRAM's clock pin and up to 40 um more wire, a BUFx4 leaf gave its
  # registers 73 ps of clock slew at TT, over the 60 ps limit.
  foreach driver [$leaf getITerms] {
    if {![$driver isOutputSignal]} continue
    set leaf_buffer [$driver getInst]
    $leaf_buffer swapMaster [$db findMaster [lindex $clock_leaf_cells end]]
    puts "[$leaf_buffer getName] now [lindex $clock_leaf_cells end]"
  }
}

# Port budgets against the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Balance
# Every group of registers (below a clock gate, or a tap's registers that no
# gate stops) is delayed to meet the latest of them, and every tile, whose
# registers the view puts its own insertion delay behind the pin, to meet
# them a little earlier. The tiles lead because their outputs (matches and
# scan_out, through the clamps) cross the channel within the half period of
# their budget, while the top's paths into the tiles start at registers
# beside them. The groups of key registers lead too, and set no target
# (see below). Delay buffers go in front of a tap by what all of its groups
# lack, then in front of each group's head by what it still lacks. The
# targets stay at the first round's, so that no overshoot raises them.
set tile_delay [tile_insertion_delay]
set heads [concat $gates $free_buffers]

# Registers that capture a key input, found from the key ports through
# buffers in the database
set key_registers {}
foreach port [get_ports {key_valid key_cfg key_tag[*] key_data[*]}] {
  set open [list [[$block findBTerm [get_full_name $port]] getNet]]
  while {[llength $open]} {
    set open [lassign $open net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
        lappend open [[$load findITerm Y] getNet]
      } elseif {[$load findITerm CLK] ne "NULL"} {
        dict set key_registers [get_full_name [get_cells [$load getName]]] 1
      }
    }
  }
}
set head_of {}
set tap_of {}
foreach inst $heads {
  set net [[$inst findITerm [expr {$inst in $gates ? "GCLK" : "Y"}]] getNet]
  set open [list $net]
  while {[llength $open]} {
    set open [lassign $open net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]]} {
        lappend open [[$load findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$load getMaster] isBlock]} {
        dict lappend head_of $inst [get_pins [$load getName]/CLK]
      }
    }
  }
  set net [[$inst findITerm [expr {$inst in $gates ? "CLK" : "A"}]] getNet]
  set driver [driver_of $net]
  while {$driver ni $tap_buffers} {
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
  dict set tap_of $inst $driver
}

# Heads whose registers all capture key inputs lead the others by
# clock_key_lead. Their hold requirement counts from the reference
# register's early arrival to their own late arrival, so a later key
# register needs hold cells on every bit.
set lead_of {}
dict for {inst pins} $head_of {
  set keys 0
  foreach pin $pins {
    if {[dict exists $key_registers [get_full_name [get_cells -of_objects $pin]]]} {
      incr keys
    }
  }
  dict set lead_of $inst [expr {$keys == [llength $pins] ? $clock_key_lead : 0}]
}
foreach inst $tile_drivers {
  dict set lead_of $inst $clock_tile_lead
}
set key_heads {}
dict for {inst pins} $head_of {
  if {[dict get $lead_of $inst]} {
    lappend key_heads "[$inst getName] ([llength $pins])"
  }
}
puts "key-register heads, leading by $clock_key_lead ps: [join $key_heads {, }]"

# What a head lacks beyond its tolerance (ps)
proc lack_of {inst} {
  global target lead_of arrival tile_drivers clock_key_lead clock_key_tolerance clock_balance_tolerance
  set lead [dict get $lead_of $inst]
  set key [expr {$lead == $clock_key_lead && $inst ni $tile_drivers}]
  set tolerance [expr {$key ? $clock_key_tolerance : $clock_balance_tolerance}]
  expr {$target - $lead - [dict get $arrival $inst] - $tolerance}
}

set delay_count 0
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
  set arrival {}
  dict for {inst pins} $head_of {
    dict set arrival $inst [expr {[tcl::mathop::+ {*}[lmap pin $pins { clock_arrival $pin }]] / [llength $pins]}]
  }
  foreach inst $tile_drivers {
    set tile [lindex [get_cells -of_objects [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]] -filter "direction == input"]] 0]
    dict set arrival $inst [expr {[clock_arrival [get_pins [get_full_name $tile]/clk_core]] + $tile_delay}]
  }
  if {$round == 0} {
    # The key registers set no target: they take what the others leave
    set target [tcl::mathfunc::max {*}[lmap {inst value} $arrival {
      expr {[dict get $lead_of $inst] == $clock_key_lead && $inst ni $tile_drivers ? 0 : $value + [dict get $lead_of $inst]}
    }]]
    puts [format "balance target: registers %.1f ps, key registers %.1f ps, tiles %.1f ps" $target \
      [expr {$target - $clock_key_lead}] [expr {$target - $clock_tile_lead}]]
    foreach {inst value} [lrange [lsort -stride 2 -index 1 -real -decreasing $arrival] 0 9] {
      puts [format "  %-40s %.1f ps" [$inst getName] $value]
    }
  }
  set pads {}
  foreach tap $tap_buffers {
    set least Inf
    dict for {inst tap_above} $tap_of {
      if {$tap_above eq $tap} {
        set least [expr {min($least, [lack_of $inst])}]
      }
    }
    if {$least > 0} {
      lappend pads [$tap findITerm A]
    } else {
      dict for {inst tap_above} $tap_of {
        if {$tap_above eq $tap && [lack_of $inst] > 0} {
          lappend pads [$inst findITerm [expr {$inst in $gates ? "CLK" : "A"}]]
        }
      }
    }
  }
  foreach inst $tile_drivers {
    if {$target - [dict get $lead_of $inst] - [dict get $arrival $inst] > $clock_balance_tolerance} {
      lappend pads [$inst findITerm A]
    }
  }
  puts [format "balance round %d: %d delay buffers" $round [llength $pads]]
  if {![llength $pads]} break
  foreach iterm $pads {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set buffer [insert_buffer -buffer_cell $clock_delay_cell -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clock_delay_$delay_count -net_name clock_delay_net_$delay_count]
    lappend clock_buffers [$block findInst [get_full_name $buffer]]
    incr delay_count
  }
  estimate_parasitics -placement
}
puts "delay buffers: $delay_count"

detailed_placement
check_placement
foreach inst $clock_buffers {
  set_dont_touch [get_cells [$inst getName]]
}

# Reports
set reports $results/reports
file mkdir $reports
estimate_parasitics -placement
report_clock_tree $reports/4_1_clock_tree.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/4_1_setup_SS.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_1_hold_SS.txt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area
report_cells $reports/4_1_cells.txt

check_endpoints
write_db $results/4_1_cts.odb

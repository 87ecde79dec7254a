# eumelanin_pfe scan chains, stitched by location

source flow/eumelanin_pfe/load.tcl
source flow/eumelanin_pfe/settings.tcl
open_stage 3_1_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock port behind a clock pin, through buffers and clock gates
proc clock_port {net} {
  global clock_of_net
  set start $net
  while {![info exists clock_of_net($net)]} {
    set port [lindex [$net getBTerms] 0]
    if {$port ne ""} {
      set clock_of_net($net) [$port getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "no clock port drives [$start getName]"
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  set clock_of_net($start) $clock_of_net($net)
}

# Order of a slice of flops {x y inst}: up one half in bands of 5.4 um and
# down the other, so both ends of the chain lie near the bottom edge
proc u_turn {flops} {
  set band [expr {round(5.4 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set flops [lsort -integer -index 0 $flops]
  set half [expr {[llength $flops] / 2}]
  set order {}
  foreach part [list [lrange $flops 0 $half-1] [lrange $flops $half end]] direction {1 -1} {
    set keyed [lmap flop $part {
      lassign $flop x y inst
      set row [expr {$direction * ($y / $band)}]
      list $row [expr {$row % 2 ? -$x : $x}] $inst
    }]
    foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $flop 2]
    }
  }
  return $order
}

# Flops by clock
set flops {clk_core {} clk_pm {}}
set second_stage {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*)\.q\$} $name -> prefix]} {
    dict set second_stage $prefix $inst
  }
  dict lappend flops [clock_port [[$inst findITerm CLK] getNet]] [list {*}[$inst getLocation] $inst]
}
if {[dict size $flops] != 2} {
  error "flops on clocks other than clk_core and clk_pm: [dict keys $flops]"
}

# Chains
# The clk_core flops go to three chains in slices of equal count from left
# to right, and the clk_pm flops to one. A synchronizer's first stage is
# always followed by its own second stage, so no chain ends on a first stage.
set core_flops [lsort -integer -index 0 [dict get $flops clk_core]]
set count [llength $core_chains]
set chains {}
foreach chain $core_chains {
  set slice [lsearch $core_chains $chain]
  set first [expr {$slice * [llength $core_flops] / $count}]
  set last [expr {($slice + 1) * [llength $core_flops] / $count - 1}]
  dict set chains $chain [u_turn [lrange $core_flops $first $last]]
}
dict set chains $pm_chain [u_turn [dict get $flops clk_pm]]

dict for {chain members} $chains {
  set ordered {}
  foreach inst $members {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*)\.q\$} $name]} continue
    lappend ordered $inst
    if {[regexp {^(.*)\.first_stage\$} $name -> prefix]} {
      lappend ordered [dict get $second_stage $prefix]
    }
  }
  dict set chains $chain $ordered
}

# Stitching
# Each chain runs from scan_in through SI and QN to scan_out. The RTL ties
# the top's scan outputs low, so the tie gives way to an AND with test_mode,
# which keeps them low outside test. The chain's pins move to its ends on
# the bottom edge.
set test_mode [[$block findBTerm test_mode] getNet]
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
dict for {chain members} $chains {
  set head_x [ord::dbu_to_microns [lindex [[lindex $members 0] getLocation] 0]]
  set tail_x [ord::dbu_to_microns [lindex [[lindex $members end] getLocation] 0]]
  place_pin -pin_name "scan_in\[$chain\]" -layer M3 -location [list $head_x 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M3 -location [list $tail_x 0] -force_to_die_boundary

  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$port getNet] getName] \
    -location [list $head_x 1.0] -buffer_name scan_in_buffer_$chain -net_name scan_in_net_$chain

  set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode
  $gate setLocation [expr {round($tail_x * $dbu)}] [expr {round(1.0 * $dbu)}]
  $gate setPlacementStatus PLACED
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      $iterm disconnect
      [$gate findITerm Y] connect $port_net
    } else {
      set buffer_input [$driver findITerm A]
      $buffer_input disconnect
      set gated_net [odb::dbNet_create $block scan_out_gated_$chain]
      [$gate findITerm Y] connect $gated_net
      $buffer_input connect $gated_net
    }
  }
  puts "scan chain $chain ([clock_port [[[lindex $members 0] findITerm CLK] getNet]]): [llength $members] flops,\
    from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}

# Ties left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    puts "unused tie removed: [$inst getName]"
    odb::dbInst_destroy $inst
  }
}

write_db $results/3_2_scan_stitch.odb

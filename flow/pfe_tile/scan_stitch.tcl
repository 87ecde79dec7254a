# pfe_tile scan chains, stitched by location

source flow/pfe_tile/setup.tcl
open_stage 3_1_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Removes an instance once nothing reads its outputs, then the drivers that
# it leaves without a load
proc remove_unread {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_unread [$iterm getInst]
      }
    }
  }
}

# Order of a set of flops {inst x y}: rows of 1.08 um (four cell rows) taken
# from the bottom up, or from the top down, alternating in x within a row
proc serpentine {flops upward} {
  set band 1080
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set row_order [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set row_order [lreverse $row_order]
  }
  set order {}
  set forward 1
  foreach row $row_order {
    set sorted [lsort -integer -index 1 [dict get $rows $row]]
    if {!$forward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set forward [expr {!$forward}]
  }
  return $order
}

# Scan flops and their places. The tile has one clock, clk_core, so a chain
# may take any of them.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set scan_enable [[$block findBTerm scan_en] getNet]
set chains 4
set total [llength $flops]

# Chain c takes the c-th quarter of the flops from the left. It climbs the
# left half of its column and comes down the right half, so both ends lie
# near its scan_in and scan_out pins on the bottom edge. SDFH has QN alone,
# so the data inverts at every flop.
for {set c 0} {$c < $chains} {incr c} {
  set first [expr {$c * $total / $chains}]
  set last [expr {($c + 1) * $total / $chains - 1}]
  set column [lrange $flops $first $last]
  set middle [expr {[llength $column] / 2}]
  set chain [concat [serpentine [lrange $column 0 [expr {$middle - 1}]] 1] \
    [serpentine [lrange $column $middle end] 0]]

  set scan_in [$block findBTerm "scan_in\[$c\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$c\]"]
    $scan_in connect $previous
  }
  foreach flop $chain {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # scan_out was tied low in synthesis: take the tie off and drive the port
  # from the chain's last flop through an AND with scan_en beside it. The gate
  # keeps every scan_out low in operation, as the RTL and the interface have
  # it, and passes the chain while scan_en is high.
  set port_net [[$block findBTerm "scan_out\[$c\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_unread $driver
    }
  }
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$c"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $port_net
  $gate setLocation {*}[[lindex $chain end 0] getLocation]
  $gate setPlacementStatus PLACED

  puts "pfe_tile: chain $c has [llength $chain] flops"
}
global_connect
check_supplies -floorplanning
check_constraints

write_db $build/3_2_scan_stitch.odb

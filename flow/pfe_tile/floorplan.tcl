# pfe_tile floorplan: die, rows, pins, taps and power grid

source flow/pfe_tile/setup.tcl
read_libraries {SS FF}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_verilog $build/1_synth.v
link_design pfe_tile
read_constraints constraints/pfe_tile/flow.sdc
check_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

# Die: a square whose core holds the cells at 52%, counting each flop at the
# size of the scan flop that replaces it after this step
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN(x[123])} [$master getName] {SDFH\1} scan_name]} {
    set master [$db findMaster $scan_name]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set row_pair 0.54
set margin 1.08
set core_side [expr {ceil(sqrt($cell_area / 0.52) / $row_pair) * $row_pair}]
set die_side [expr {$core_side + 2 * $margin}]
puts [format "pfe_tile: cells %.1f um2, core %.2f um, die %.2f um" $cell_area $core_side $die_side]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin [expr {$die_side - $margin}] [expr {$die_side - $margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# Pins
proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

# Positions of count tracks of a layer spread evenly from low to high (um)
proc track_positions {layer_name count low high} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set coordinates [$grid getGridY]
  } else {
    set coordinates [$grid getGridX]
  }
  set tracks {}
  foreach coordinate $coordinates {
    set position [expr {double($coordinate) / $dbu}]
    if {$position >= $low && $position <= $high} {
      lappend tracks $position
    }
  }
  set last [expr {[llength $tracks] - 1}]
  set positions {}
  for {set k 0} {$k < $count} {incr k} {
    lappend positions [lindex $tracks [expr {round(double($k) * $last / max(1, $count - 1))}]]
  }
  return $positions
}

# Key chain: kin on the left edge and kout on the right at the same heights,
# on M4, so that the wires between tiles of a row run straight across the
# channel. Control bits first, from the bottom up, then the key.
set key_fields {valid wr wr_tile* wr_addr* data*}
set key_in {}
set key_out {}
foreach field $key_fields {
  lappend key_in {*}[port_names kin_$field]
  lappend key_out {*}[port_names kout_$field]
}
set heights [track_positions M4 [llength $key_in] $margin [expr {$die_side - $margin}]]
foreach in_port $key_in out_port $key_out y $heights {
  place_pin -pin_name $in_port -layer M4 -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $out_port -layer M4 -location [list $die_side $y] -force_to_die_boundary
}

# Channel side: clock in the middle of the bottom edge, reset, tile number and
# scan inputs to its left, matches and scan outputs to its right, on M3,
# which carries no straps
set channel_left [concat [port_names tile_rst] [port_names tile_id*] [port_names scan_en] \
  [port_names scan_in*] [lrange [port_names match*] 0 5]]
set channel_right [concat [lrange [port_names match*] 6 end] [port_names scan_out*]]
set center [expr {$die_side / 2}]
set left_slots [track_positions M3 [llength $channel_left] [expr {2 * $margin}] [expr {$center - 2}]]
set right_slots [track_positions M3 [llength $channel_right] [expr {$center + 2}] [expr {$die_side - 2 * $margin}]]
place_pin -pin_name clk_core -layer M3 -location [list $center 0] -force_to_die_boundary
foreach port [concat $channel_left $channel_right] x [concat $left_slots $right_slots] {
  place_pin -pin_name $port -layer M3 -location [list $x 0] -force_to_die_boundary
}

# Taps at the stock spacing, well inside the 30 um that the kit allows
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
check_macros

# Power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen
check_supplies -floorplanning

report_design_area
write_db $build/2_1_floorplan.odb

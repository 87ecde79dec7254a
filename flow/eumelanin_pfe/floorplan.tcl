# eumelanin_pfe floorplan: outline, tiles, SRAM, pins, keep-outs, rows, taps
# and the sideband regions

source flow/eumelanin_pfe/load.tcl
source flow/eumelanin_pfe/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_libraries
read_verilog $results/1_synth/eumelanin_pfe.v
link_design eumelanin_pfe
read_upf -file upf/eumelanin_pfe.upf
read_constraints
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$db getLibs] 0] findSite asap7sc7p5t]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
proc snap {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

# Tile rows, from the key chain
# A tile whose kin_valid comes from another tile follows it in the same row,
# so each chain from the input register is one row. The chain that starts
# with the first tile by name takes the upper row.
set following {}
set heads {}
foreach tile [get_cells -filter "ref_name == pfe_tile"] {
  set name [get_full_name $tile]
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name/kin_valid]] -filter "direction == output"]
  set source [get_cells -of_objects $driver]
  if {[get_property $source ref_name] eq "pfe_tile"} {
    dict set following [get_full_name $source] $name
  } else {
    lappend heads $name
  }
}
set rows {}
foreach head [lsort -dictionary $heads] {
  set row [list $head]
  while {[dict exists $following [lindex $row end]]} {
    lappend row [dict get $following [lindex $row end]]
  }
  lappend rows $row
}
if {[llength $rows] != 2 || [llength [lindex $rows 0]] != 4 || [llength [lindex $rows 1]] != 4} {
  error "the key chain does not give two rows of four tiles: $rows"
}
lassign $rows upper_row lower_row
puts "upper row: $upper_row"
puts "lower row: $lower_row"

# Outline
set tile_master [$db findMaster pfe_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set channel_x [snap $channel_limit $site_width]
set channel_y [snap $channel_limit $row_height]
set left [snap $left_strip $site_width]
set bottom [snap $bottom_strip $row_height]

set die_height [expr {$bottom + 2 * $tile_height + $channel_y + $top_strip}]
set die_height [expr {ceil($die_height / $row_height - 1e-6) * $row_height}]
set die_width [expr {2 * $die_height}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_inset $die_width [expr {$die_height - $row_inset}]]
source $platform/openRoad/make_tracks.tcl

# Tiles
# The lower row is mirrored, so every tile's clock, match, reset and scan
# pins face the central channel.
set upper_y [snap [expr {$bottom + $tile_height + $channel_y}] $row_height]
for {set column 0} {$column < 4} {incr column} {
  set x [snap [expr {$left + $column * ($tile_width + $channel_x)}] $site_width]
  place_macro -macro_name [lindex $lower_row $column] -location [list $x $bottom] -orientation MX
  place_macro -macro_name [lindex $upper_row $column] -location [list $x $upper_y] -orientation R0
}

# Channels
# place_macro moves each tile onto the pin tracks, so the channels are
# measured where the tiles landed.
foreach name [concat $upper_row $lower_row] {
  set tile_inst($name) [$block findInst $name]
  $tile_inst($name) setPlacementStatus FIRM
  puts [format "%s %s at %.3f %.3f" $name [$tile_inst($name) getOrient] {*}[lrange [box_um $tile_inst($name)] 0 1]]
}
set channels {}
foreach row [list $upper_row $lower_row] {
  for {set column 1} {$column < 4} {incr column} {
    set left_tile $tile_inst([lindex $row $column-1])
    set right_tile $tile_inst([lindex $row $column])
    lappend channels [expr {[lindex [box_um $right_tile] 0] - [lindex [box_um $left_tile] 2]}]
  }
}
lappend channels [expr {[lindex [box_um $tile_inst([lindex $upper_row 0])] 1] - [lindex [box_um $tile_inst([lindex $lower_row 0])] 3]}]
puts "channels: [lmap width $channels { format %.3f $width }] um"
foreach width $channels {
  if {$width > $channel_limit} {
    error "a channel of $width um is wider than $channel_limit um"
  }
}
set array_left [lindex [box_um $tile_inst([lindex $lower_row 0])] 0]
set array_right [lindex [box_um $tile_inst([lindex $lower_row end])] 2]
set array_bottom [lindex [box_um $tile_inst([lindex $lower_row 0])] 1]
set channel_bottom [lindex [box_um $tile_inst([lindex $lower_row 0])] 3]
set channel_top [lindex [box_um $tile_inst([lindex $upper_row 0])] 1]
set array_top [lindex [box_um $tile_inst([lindex $upper_row 0])] 3]
puts [format "die %.3f x %.3f um, tile %.3f x %.3f um" $die_width $die_height $tile_width $tile_height]
puts [format "strips: left %.3f, right %.3f, bottom %.3f, top %.3f um" \
  $array_left [expr {$die_width - $array_right}] $array_bottom [expr {$die_height - $array_top}]]

# SRAM
# Right strip, level with the central channel, R0 so that its pins (all on
# its left edge) face the gather register and the priority encoder
set sram [$block findInst [get_full_name [get_cells -filter "ref_name == fakeram7_128x64"]]]
set sram_width [ord::dbu_to_microns [[$sram getMaster] getWidth]]
set sram_height [ord::dbu_to_microns [[$sram getMaster] getHeight]]
set sram_x [snap [expr {$die_width - $sram_edge_margin - $sram_width}] $site_width]
set sram_y [snap [expr {($channel_bottom + $channel_top) / 2 - $sram_height / 2}] $row_height]
place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation R0
$sram setPlacementStatus FIRM
lassign [box_um $sram] sram_x sram_y
puts [format "%s R0 at %.3f %.3f" [$sram getName] $sram_x $sram_y]
check_macros

# Pins
# Key on the left, results on the right beside the SRAM, the power
# handshake, test and BIST pins on the bottom. The clock enters at the
# lower-left corner. Global placement places the pins again by their cells.
place_pin -pin_name clk_core -layer $clock_pin_layer -location [list 0 $clock_pin_height] -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports {rst_core_n key_*}] \
  -region left:$array_bottom-$array_top
set_io_pin_constraint -pin_names [get_ports {res_*}] \
  -region right:[expr {$sram_y - $result_pin_reach}]-[expr {$sram_y + $sram_height + $result_pin_reach}]
set_io_pin_constraint -pin_names [get_ports {clk_pm rst_pm_n pm_* test_mode scan_* bist_*}] \
  -region bottom:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

# Rows and taps
# The rows are cut a tile halo wide around every macro
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $tile_halo -halo_width_y $tile_halo

# SRAM keep-out
# The SRAM's pin side keeps 3 um free for the wires to its pins. The rows
# there end at the tile halo, so a blockage closes the band between the end
# caps and the keep-out's edge. The placers do not read an instance's halo,
# which is recorded for the checks.
odb::dbBox_create $sram {*}[lmap value [list $sram_pin_keepout $sram_halo $sram_halo $sram_halo] { expr {round($value * $dbu)} }]
set end_cap_width [ord::dbu_to_microns [[$db findMaster TAPCELL_ASAP7_75t_R] getWidth]]
create_blockage -region [list [expr {$sram_x - $sram_pin_keepout}] [expr {$sram_y - $sram_halo}] \
  [expr {$sram_x - $tile_halo - $end_cap_width}] [expr {$sram_y + $sram_height + $sram_halo}]]

# Sideband regions
# Stages 2 to 10 of the sideband stand about 48 um apart along the bottom
# strip, so that stage 10 meets the gather register. A stage holds its
# registers, its clock gate and its kind bits; the buffers between stages
# stay in the gaps, which belong to no region. Other units are placed
# freely, since the netlist is flat and their logic carries no unit name.
set stage_pitch [expr {($array_right - $array_left) / 8}]
set members 0
for {set stage 2} {$stage <= 10} {incr stage} {
  set center [expr {$array_left + ($stage - 2) * $stage_pitch}]
  set box [list [expr {max(0, $center - $stage_pitch / 4)}] 0 [expr {min($die_width, $center + $stage_pitch / 4)}] $array_bottom]
  set region [odb::dbRegion_create $block sideband_$stage]
  odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
  foreach cell [get_cells [list u_sideband.g_stage\[$stage\].* u_sideband.*_q\[$stage\]*]] {
    # Bit N of another stage's register matches the second pattern too
    if {[regexp {g_stage\[(\d+)\]} [get_full_name $cell] -> owner] && $owner != $stage} continue
    $region addInst [$block findInst [get_full_name $cell]]
    incr members
  }
  puts [format "sideband_%d: %.3f %.3f %.3f %.3f" $stage {*}$box]
}
puts "sideband cells in regions: $members"

report_design_area
check_endpoints
write_db $results/2_1_floorplan.odb

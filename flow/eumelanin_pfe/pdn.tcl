# eumelanin_pfe power grid: VDD and VSS for the top, VDD_SW for the switched
# tiles

source flow/eumelanin_pfe/load.tcl
source flow/eumelanin_pfe/settings.tcl
open_stage 2_2_scan.odb

# Switched tiles, as the power intent names them
set upf [read [open upf/eumelanin_pfe.upf]]
if {![regexp {create_power_domain\s+(\S+)\s+-elements\s+\{([^\}]*)\}} $upf -> domain switched]} {
  error "the power intent names no switched domain"
}
if {![regexp "set_domain_supply_net\\s+$domain\\s+-primary_power_net\\s+VDD_SW" $upf]} {
  error "domain $domain is not on VDD_SW"
}
set switched_pattern "^([join $switched |])\$"
puts "on VDD_SW: $switched"

# Supplies
# The switched tiles' VDD pins join VDD_SW, every other VDD pin joins VDD
add_global_connection -net VDD -inst_pattern "^(?!([join $switched |])\$).*" -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -inst_pattern $switched_pattern -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# Top grid
# Rails on M1 and M2 under the cell rows, M5 and M6 straps between the
# tiles (cut at the tiles, whose own grid owns M1 to M6), M7 vertical, M8
# horizontal with VDD, VSS and VDD_SW in turn, and M9 vertical for the
# bumps. The vias above M6 are spaced out, since the kit's V6 and V8 cuts
# need more room than the default arrays give.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width $grid_m5_width -spacing $grid_m5_spacing -pitch $grid_m5_pitch \
  -offset $grid_m5_offset -nets {VDD VSS}

# The horizontal straps' offsets count from the core's lower edge, which
# lies a row pair above the die's. They are given from the die's edge, so
# that the straps keep their places against the tiles and the SRAM's grid.
# Moved up with the rows, the M8 straps met the SRAM's grid elsewhere, and
# the SRAM's VDD drop rose from 4.2 to 14.2 mV.
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
  -offset [expr {fmod(0.513 - $row_inset + 5.4, 5.4)}] -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width $grid_m7_width -pitch $grid_m7_pitch -offset 1.0 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M8 -width $grid_m8_width -pitch $grid_m8_pitch -offset [expr {2.0 - $row_inset}] \
  -nets {VDD VSS VDD_SW}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# M9 straps alternate supply and VSS. The supply is VDD_SW from the middle
# of the channel left of the switched tiles to the right edge of the array,
# and VDD elsewhere, as the bumps above them are. Every M9 strap runs the
# die's full height. Ended at the core's edge, the sign-off's drop solver
# gave the SRAM 14.1 mV on VDD, against 4.2 mV with straps of full height
# and 5.2 mV from our own solver in both cases (see the run record of the
# outline change).
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
set switched_boxes [lmap name $switched { box_um [[ord::get_db_block] findInst $name] }]
set switched_from [tcl::mathfunc::min {*}[lmap box $switched_boxes { lindex $box 0 }]]
set switched_to [tcl::mathfunc::max {*}[lmap box $switched_boxes { lindex $box 2 }]]
set switched_from [expr {$switched_from - $channel_limit / 2}]
set sram_box [box_um [[ord::get_db_block] findInst [get_full_name [get_cells -filter "ref_name == fakeram7_128x64"]]]]
set index 0
for {set x $grid_m9_offset} {$x + $grid_m9_width < $die_width} {set x [expr {$x + $grid_m9_step}]} {
  if {$index % 2} {
    set net VSS
  } elseif {$x > $switched_from && $x + $grid_m9_width < $switched_to} {
    set net VDD_SW
  } else {
    set net VDD
  }

  add_pdn_stripe -grid top -layer M9 -width $grid_m9_width -pitch $die_width -offset $x \
    -number_of_straps 1 -extend_to_boundary -nets $net
  incr index
}

# The right strip's VSS
# The nearest VSS bumps stand 17 um left of the SRAM, which draws a quarter
# of the top's power, and a VDD bump column crosses the SRAM. A VSS strap
# along the right edge, under no bump, gathers the M8 VSS straps of the
# whole height, and a second one stands over the SRAM's left end, 4 um clear
# of the VDD column, where the SRAM's own M8 VSS straps join it. Bars tie
# that strap to the bump column at the SRAM's height (below).
add_pdn_stripe -grid top -layer M9 -width $grid_m9_width -pitch $die_width \
  -offset [expr {$die_width - $grid_m9_edge_inset}] -number_of_straps 1 -extend_to_boundary -nets VSS
set sram_column [expr {$grid_m9_offset + $grid_m9_step * floor(([lindex $sram_box 0] - $grid_m9_offset) / $grid_m9_step)}]
set sram_strap_right [expr {$sram_column + $grid_m9_step - $grid_m9_width / 2 - $grid_m9_gap}]
set sram_strap [expr {$sram_strap_right - $grid_m9_width / 2}]
if {$sram_strap_right <= [lindex $sram_box 0]} {
  error "the VSS strap at $sram_strap misses the SRAM at [lindex $sram_box 0]"
}
add_pdn_stripe -grid top -layer M9 -width $grid_m9_width -pitch $die_width -offset $sram_strap \
  -number_of_straps 1 -extend_to_boundary -nets VSS

# Switched tiles
# Over the switched tiles the M7 straps carry VDD_SW down to their M6 pins
define_pdn_grid -name switched_tiles -macro -instances $switched_pattern -halo 0 -voltage_domains CORE
add_pdn_stripe -grid switched_tiles -layer M7 -width $grid_m7_width -pitch $grid_m7_pitch -offset 1.0 -nets {VDD_SW VSS}
add_pdn_connect -grid switched_tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid switched_tiles -layers {M7 M8}

# Always-on tiles
set aon_tiles [lmap tile [get_cells -filter "ref_name == pfe_tile"] {
  set name [get_full_name $tile]
  if {$name in $switched} continue
  set name
}]
define_pdn_grid -name aon_tiles -macro -instances "^([join $aon_tiles |])\$" -halo 0 -voltage_domains CORE
add_pdn_stripe -grid aon_tiles -layer M7 -width $grid_m7_width -pitch $grid_m7_pitch -offset 1.0 -nets {VDD VSS}
add_pdn_connect -grid aon_tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid aon_tiles -layers {M7 M8}

# SRAM
# Its supply pins are M4 rails. It draws a quarter of the top's power in a
# small area, so it has dense straps of its own from M5 to M8, joined to
# every rail and up to the M9 straps that cross it. The top's straps stop
# at its halo, M8 too.
define_pdn_grid -name sram -macro -cells {^fakeram7_128x64$} -halo 1.0 -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width $grid_m5_width -spacing $grid_m5_spacing -pitch $sram_strap_pitch -nets {VDD VSS}
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch $sram_strap_pitch -nets {VDD VSS}
add_pdn_stripe -grid sram -layer M7 -width $grid_m7_width -pitch [expr {2 * $sram_strap_pitch}] -nets {VDD VSS}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_stripe -grid sram -layer M8 -width $grid_m8_width -pitch $sram_m8_pitch -nets {VDD VSS}
add_pdn_connect -grid sram -layers {M7 M8}
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

pdngen

# Bars from the VSS bump column left of the SRAM to the strap over it
# M9 runs upright, so the grid generator draws no bars across. They are
# special wires of VSS, 3.6 um tall, so that no M9 shape is wider than the
# deck's 4 um, and the pins stay on the straps that the generator drew.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set vss_wire {}
set column {}
set strap {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$center == round($sram_column * $dbu)} {
      set column $box
      set vss_wire $swire
    }
    if {$center == round($sram_strap * $dbu)} {
      set strap $box
    }
  }
}
if {$column eq "" || $strap eq ""} {
  error "no VSS strap on M9 at $sram_column um or at $sram_strap um"
}
set m9 [$column getTechLayer]
set overlap [expr {round($sram_bar_overlap * $dbu)}]
set bar_height [expr {round($sram_bar_height * $dbu)}]
set bars 0
for {set y [expr {round(([lindex $sram_box 1] - $sram_bar_height / 2) * $dbu)}]} \
    {$y < round([lindex $sram_box 3] * $dbu)} {incr y [expr {round($sram_bar_pitch * $dbu)}]} {
  odb::dbSBox_create $vss_wire $m9 [expr {[$column xMax] - $overlap}] [expr {$y - $bar_height / 2}] \
    [expr {[$strap xMin] + $overlap}] [expr {$y + $bar_height / 2}] STRIPE
  incr bars
}
puts "VSS bars at the SRAM: $bars, from the column at $sram_column um to the strap at $sram_strap um"

# Every supply pin on a net, and every net joined to its pins
check_supplies
foreach net {VDD VDD_SW VSS} {
  check_power_grid -net $net
}

write_db $results/2_3_pdn.odb

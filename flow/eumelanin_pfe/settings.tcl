# Layout settings of eumelanin_pfe (um)

# Floorplan
# The strips around the tile array must give left + right = 2 (bottom + top)
# - 12 for a 2:1 die, whatever the tile's size. The bottom strip holds the
# sideband pipeline, the sequencer and the test pins, the left strip the
# input register at the key pins, and the right strip, which takes what the
# outline leaves, the SRAM with its keep-out.
set channel_limit 12.0
set bottom_strip 20.0
set top_strip 8.0
set left_strip 18.0
set sram_edge_margin 2.0

# The rows start a row pair inside the lower and upper edges. Rails on the
# die's edge put half their width, and the grid's vias on them, outside
# the outline.
set row_inset 0.54

# Keep-outs
# A row's height or so around every tile keeps its edge pins reachable. The
# SRAM's pins face left on M4, where 3 um stay free for their wires.
set tile_halo 1.08
set sram_halo 1.08
set sram_pin_keepout 3.0

# Pins
# Results leave on the right edge within 20 um of the SRAM, where the result
# register stands.
set pin_layers_horizontal {M4}
set pin_layers_vertical {M3}
set clock_pin_layer M6
set clock_pin_height 2.0
set result_pin_reach 20.0
set pin_grid_clearance 0.25
set pin_gap 0.144

# Taps
set tap_distance 25

# Power grid
# M9 straps alternate supply and VSS every 25 um, so each net has a strap
# under every bump of its 50 um checkerboard. M8 carries the three nets in
# turn, each every 32.4 um, so that no cell is more than about 16 um of M7
# away from its net's M8.
set grid_m5_width 0.12
set grid_m5_spacing 0.072
set grid_m5_pitch 5.4
set grid_m5_offset 0.3
set grid_m7_width 0.544
set grid_m7_pitch 10.8
set grid_m8_width 1.6
set grid_m8_pitch 10.8
set grid_m9_width 3.2
set grid_m9_offset 12.5
set grid_m9_step 25.0
set grid_m9_edge_inset 4.0
# The VSS strap over the SRAM keeps 4 um from the VDD column. At 2 um the
# grid generator silently dropped that column, which left the SRAM's VDD
# open. M9 bars tie the strap to the VSS bump column at the SRAM's height.
set grid_m9_gap 4.0
set sram_bar_height 3.6
set sram_bar_pitch 5.0
set sram_bar_overlap 0.2
set sram_strap_pitch 1.08
set sram_m8_pitch 5.4

# Placement
# No step may choose the kit's weakest sizes, which crowd pins, nor a flop or
# clock gate, which only the RTL and the scan swap place. SLVT is freed only
# where RVT and LVT leave setup missed.
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
set min_signal_layer M2
set max_signal_layer M7
set top_logic_density 0.55

# Scan: three chains on clk_core and one on clk_pm, on the top's own ports
set core_chains {32 33 34}
set pm_chain 35

# Spare cells
# Every logic cell needs a whole group within 30 um, centre to centre. The
# groups are chosen among free points on a 1 um grid to cover the logic
# within 27 um, which leaves 3 um for a group's spread and for cells that
# move after the spares are placed. They keep out of the vertical channels,
# which the key chain crosses, except within 5 um of the top's own cells
# there, and 3 um from the clock tree's buffers. The result registers need
# the result group's flops within 30 um. A group whose point lies within
# 24 um of every result register carries them, which leaves 3 um for the
# group's spread and 3 um for registers that move later, or they get a group
# of their own. A group's block may move up to 6 um from its point to find
# free rows.
set spare_radius 30.0
set spare_cover_radius 27.0
set spare_grid_step 1.0
set spare_rows 3
set spare_reach 6.0
set spare_channel_reach 5.0
set spare_tree_keepout 3.0
set spare_result_radius 30.0
set spare_result_cover 24.0

# Clock tree
# The trunk runs 2 um above the die edge, with a repeater every 105 um or
# less. Buffers of the trunk, the H-tree and the taps are LVT.
set clock_layers M6-M7
set clock_trunk_height 2.0
set clock_trunk_step 105.0
set clock_trunk_cell BUFx16f_ASAP7_75t_L
set clock_tree_cell BUFx16f_ASAP7_75t_L
set clock_tile_cell BUFx16f_ASAP7_75t_L
set clock_tap_cell BUFx16f_ASAP7_75t_L
set clock_driver_cell BUFx8_ASAP7_75t_L
set clock_tap_offset 2.0
set clock_leaf_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_leaf_skew 20
set clock_delay_cell BUFx2_ASAP7_75t_L
set clock_balance_rounds 12
set clock_balance_tolerance 10
# The tiles lead the top's registers by 10 ps (25 ps until release 1.1),
# and the registers that capture the key inputs lead them by 35 ps, both at
# SS. A key bit's hold check sets the reference register's early arrival
# against the key register's late one, so the key registers' lead takes
# about 16 ps off each bit's hold need at FF. The mean of the top's
# registers, which the port budgets count from, moves earlier with them,
# and the key registers must stay within the sign-off's 5% of the period
# (41.7 ps) of it, as registers on port paths. The smaller tile lead brings the
# flat mean over both levels, which the tiles' registers set, close to the
# top's own. See the plan, section Hold of the key inputs.
set clock_tile_lead 10
set clock_key_lead 35
# A key register group is delayed only when it lacks more than 18 ps, near
# what a delay buffer adds (about 22 ps at SS). A group that lacks less
# would land up to a buffer's delay after its target, and every key bit
# below it would need another hold cell. A group left early must still stay
# within the sign-off's 41.7 ps of the mean, which lies about 18 ps after the
# key registers' target: at 22 ps, four tag registers lay 41.8 ps from it.
set clock_key_tolerance 18

# Repair after the tree (ps)
# Hold is repaired to 10 ps, since the SRAM's pins and the tile boundary
# lose some of it again once the wires are extracted. The inputs on
# clk_core get input_hold_pad more, for flat timing of both levels, which
# counts their budget from a reference register among the tiles' (see the
# plan, section Hold of the key inputs).
set setup_margin 5
set hold_margin 10
set input_hold_pad 5
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set hold_buffer_percent 80

# Global route (ps)
# Setup on the global routes may miss by 2% of the period at most, which
# the ECO on extracted wires has taken back so far.
set route_setup_reach 17
set test_net_slew_margin 15

# ECO on the routed database (ps)
# Hold is repaired to 14 ps on the extracted wires. The top's own target is
# 8 ps at FF, and the sign-off's extraction read ends that the ECO had left
# at 12 ps up to 4.9 ps lower (u_gather from u_align, release 1.5). With no
# slack kept in hand above the margin, the ECO's margin is what the
# sign-off sees.
set eco_setup_margin 3
set eco_hold_margin 14

# Fill
# Decaps first, so that the top's wide free rows take ten times fewer cells
# than with fillers alone, in every flavour, since a row's implant follows
# its neighbours
set fill_cells {}
foreach flavour {R L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$flavour
  }
}

# Bumps
# 50 um apart on each net, supply and ground rows half a pitch apart
set bump_pitch 50.0
set bump_supply_row 25.0
set bump_ground_row 50.0

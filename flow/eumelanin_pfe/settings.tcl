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

# Keep-outs
# A row's height or so around every tile keeps its edge pins reachable. The
# SRAM's pins face left on M4, where 3 um stay free for their wires.
set tile_halo 1.08
set sram_halo 1.08
set sram_pin_keepout 3.0

# Pins
# Results leave on the right edge within 20 um of the SRAM, where the result
# register stands.
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set clock_pin_layer M6
set clock_pin_height 2.0
set result_pin_reach 20.0

# Taps
set tap_distance 25

# Power grid
# M9 straps alternate supply and VSS every 25 um, so each net has a strap
# under every bump of its 50 um checkerboard.
set grid_m7_width 0.544
set grid_m7_pitch 10.8
set grid_m8_width 1.6
set grid_m8_pitch 21.6
set grid_m9_width 1.6
set grid_m9_offset 12.5
set grid_m9_step 25.0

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

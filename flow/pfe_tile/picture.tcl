# Picture of the routed tile, registers coloured by pipeline stage

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_def $::env(TILE_DEF)

# Highlight colours in order: green S0 key register, yellow comparator fields
# and S1, cyan S2 hits, magenta product-term masks, red S3 terms, dark green
# OR masks, purple S4 match register, and in blue the clock tree's wires from
# the port to the leaf buffers. Logic cells, signal wires and the nets behind
# the clock gates are left out, because they take the PNG past 300 kB.
proc draw_stages {image} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Misc/Highlight selected" visible true
  gui::set_display_controls "Layers/*" visible true

  set stages {{g_key* kout_*} g_cmp* s2_hits* g_term* s3_terms* g_filter* match*}
  set group 0
  foreach patterns $stages {
    foreach pattern $patterns {
      select -type Inst -name $pattern -highlight $group
    }
    incr group
  }
  foreach pattern {clk_core clknet_*clk_core} {
    select -type Net -name $pattern -highlight 7
  }
  gui::clear_selections

  save_image -width 600 $image
}

# The GUI runs without a window under QT_QPA_PLATFORM=offscreen
gui::show "draw_stages $::env(TILE_PICTURE)" false

# eumelanin_pfe global placement

source flow/eumelanin_pfe/load.tcl
source flow/eumelanin_pfe/settings.tcl
open_stage 2_3_pdn.odb

set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use [concat $barred_cells *_SL]

# Port buffers
buffer_ports

# Isolation clamps
# Nothing may stand between a switched tile's output pin and its clamp, so
# that a wire from a domain that may be off reaches no other always-on input.
set clamps [get_cells u_align.g_clamp*u_clamp]
set_dont_touch $clamps
foreach clamp $clamps {
  set_dont_touch [get_nets -of_objects [get_pins [get_full_name $clamp]/A]]
}
puts "clamps: [llength $clamps]"

# The key chain between switched tiles
# A net from one switched tile to the next stays inside PD_SW: no repair
# may put a cell on it, since that cell would stand on VDD, driven from a
# rail that can be off. The receiving tile carries the hold margin of its
# kin_* inputs itself.
set upf [read [open upf/eumelanin_pfe.upf]]
if {![regexp {create_power_domain\s+PD_SW\s+-elements\s+\{([^\}]*)\}} $upf -> switched]} {
  error "the power intent names no switched domain"
}
set chain_nets 0
foreach tile $switched {
  foreach pin [get_pins -of_objects [get_cells $tile] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_full_name [get_cells -of_objects $load]] in $switched} {
        set_dont_touch $net
        incr chain_nets
        break
      }
    }
  }
}
puts "nets between switched tiles: $chain_nets"

global_placement -timing_driven -density $top_logic_density

report_design_area
check_endpoints 1
check_supplies
write_db $results/3_1_global_place.odb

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

global_placement -timing_driven -density $top_logic_density

report_design_area
check_endpoints 1
check_supplies
write_db $results/3_1_global_place.odb

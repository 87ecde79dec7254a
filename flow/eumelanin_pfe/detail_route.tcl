# eumelanin_pfe detailed route

source flow/eumelanin_pfe/load.tcl
source flow/eumelanin_pfe/settings.tcl
open_stage 5_1_global_route.odb

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layers
set reports $results/reports

detailed_route -output_drc $reports/5_2_route_drc.rpt -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer -droute_end_iter 64 -verbose 1
set faults [wiring_faults]
puts "wiring faults: $faults"

write_db $results/5_2_route.odb

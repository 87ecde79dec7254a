# eumelanin_pfe fill: decaps and filler cells in every free site of the
# rows, then the router again over them

source flow/eumelanin_pfe/load.tcl
source flow/eumelanin_pfe/settings.tcl
open_stage 5_3_eco.odb

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layers
set reports $results/reports

filler_placement $fill_cells
global_connect
check_placement
check_supplies
foreach net {VDD VDD_SW VSS} {
  check_power_grid -net $net
}

# The decaps carry M1 shapes of their own, so the router mends any wire
# that now stands too close to one
detailed_route -output_drc $reports/5_4_fill_drc.rpt -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer -verbose 1
set faults [wiring_faults]
puts "wiring faults: $faults"

write_db $results/5_4_fill.odb

# pfe_tile global route, judged before detailed routing

source flow/pfe_tile/clocked.tcl
open_clocked_stage 4_2_cts_repair.odb
set reports $build/reports

set_routing_layers -signal M2-M6 -clock M4-M6
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on the routes. Moved and new cells are routed again at the end.
global_route -start_incremental
repair_design
repair_setup
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental

check_placement
check_supplies
check_constraints
estimate_parasitics -global_routing
report_stage 5_1_global_route

# global_route stops on its own where overflow remains. Detailed routing
# starts only from routes that miss setup at SS by 2% of the period or less,
# since a larger miss is mended before the route, not after it.
set setup_slack [worst_slack -max]
set period [get_property [get_clocks clk_core] period]
if {$setup_slack < -0.02 * $period} {
  error [format "pfe_tile: setup misses by %.1f ps on the global routes" [expr {-$setup_slack}]]
}

write_db $build/5_1_global_route.odb

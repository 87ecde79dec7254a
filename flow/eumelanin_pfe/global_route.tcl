# eumelanin_pfe global route, with repair on its wires

source flow/eumelanin_pfe/load.tcl
source flow/eumelanin_pfe/settings.tcl
open_stage_corners 4_2_cts_repair.odb

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layers
set_dont_use [concat $barred_cells *_SL]
set reports $results/reports

global_route -congestion_report_file $reports/5_1_congestion.rpt
estimate_parasitics -global_routing
pad_input_hold
report_corners

# Repair on the routes
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}[hold_repair_options]
set_dont_use $hold_cells

# Test nets: one more repair of their slew, with a margin for the detailed
# routes
repair_test_net_slew $test_net_slew_margin

detailed_placement
check_placement
global_connect
keep_cells_on_vdd
check_supplies

# Routes again, over the repaired cells
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# Reports
report_corners $reports/5_1_slack.txt
report_clock_tree $reports/5_1_clock_tree.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/5_1_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/5_1_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_electrical.txt
report_design_area
report_cells $reports/5_1_cells.txt

# The routes are judged before detailed routing. The router stops by itself
# on overflow, and setup must be within reach of the ECO.
if {[worst_slack -max] < -$route_setup_reach} {
  error [format "setup misses by %.1f ps on the global routes, more than the ECO can take" [expr {-[worst_slack -max]}]]
}

write_db $results/5_1_global_route.odb

# eumelanin_pfe ECO on the routed database: repair on extracted wires at SS
# and FF, routed again where cells changed

source flow/eumelanin_pfe/load.tcl
source flow/eumelanin_pfe/settings.tcl
open_stage_corners 5_2_route.odb

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layers
set_dont_use [concat $barred_cells *_SL]
set reports $results/reports

extract_routed $platform/rcx_patterns.rules
report_corners $reports/5_3_before.txt
pad_input_hold

unset_dont_use $hold_cells
repair_routed $eco_setup_margin $eco_hold_margin [list -max_buffer_percent $hold_buffer_percent {*}[hold_repair_options]] -case_ports
set_dont_use $hold_cells
global_connect
keep_cells_on_vdd
check_supplies

# Reports
extract_routed $platform/rcx_patterns.rules
report_corners $reports/5_3_slack.txt
report_clock_tree $reports/5_3_clock_tree.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/5_3_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/5_3_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_3_electrical.txt
route_violations $reports/5_3_route_drc.rpt
report_design_area
report_cells $reports/5_3_cells.txt

write_db $results/5_3_eco.odb

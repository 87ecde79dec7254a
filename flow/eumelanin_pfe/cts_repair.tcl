# eumelanin_pfe repair after the clock tree, at SS and FF

source flow/eumelanin_pfe/load.tcl
source flow/eumelanin_pfe/settings.tcl
open_stage_corners 4_1_cts.odb

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layers
set_dont_use [concat $barred_cells *_SL]
set_wire_rc -clock -layers {M6 M7}
estimate_parasitics -placement
pad_input_hold
report_corners

# Repair
# scan_en and test_mode stay under case analysis, so their nets are
# repaired for slew too, as at placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
if {[worst_slack -max] < 0} {
  unset_dont_use *_SL
  set_dont_use $barred_cells
  repair_timing -setup -setup_margin $setup_margin
}

# Hold
# Input ports count from a register's clock pin, and the derates then act
# on the whole latency of both clock paths, which share no pessimism
# removal. Every key bit needs some 60 ps at SS, so the kit's delay cells
# are freed for this step, and the buffer cap is raised.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}[hold_repair_options]
set_dont_use $hold_cells
detailed_placement
check_placement

# Supplies of the new cells
global_connect
keep_cells_on_vdd
check_supplies

# Reports
set reports $results/reports
estimate_parasitics -placement
report_corners $reports/4_2_slack.txt
report_clock_tree $reports/4_2_clock_tree.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/4_2_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_2_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_2_electrical.txt
report_design_area
report_cells $reports/4_2_cells.txt

check_endpoints
write_db $results/4_2_cts_repair.odb

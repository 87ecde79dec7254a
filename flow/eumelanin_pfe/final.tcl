# eumelanin_pfe final views: DEF, netlists and SPEF

source flow/eumelanin_pfe/load.tcl
source flow/eumelanin_pfe/settings.tcl
open_stage_corners 5_4_fill.odb

set final $results/final
file mkdir $final
write_def $final/eumelanin_pfe.def
write_verilog $final/eumelanin_pfe.v
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_R] $final/eumelanin_pfe_logic.v

# SPEF
# The kit has one set of extraction rules, so every corner's SPEF holds the
# same parasitics, and the corners differ by their Liberty alone.
extract_routed $platform/rcx_patterns.rules 1
foreach corner {SS TT FF} {
  write_spef $final/eumelanin_pfe_$corner.spef
}

# Final timing at SS and FF
extract_routed $platform/rcx_patterns.rules
report_corners $results/reports/6_final_slack.txt
report_clock_tree $results/reports/6_final_clock_tree.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $results/reports/6_final_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $results/reports/6_final_hold.txt
report_design_area
report_cells $results/reports/6_final_cells.txt

# pfe_tile final database, DEF, netlist and parasitics

source flow/pfe_tile/clocked.tcl
open_clocked_stage 5_4_fill.odb
set reports $build/reports

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R DECAP* FILLER*} $build/6_final.v

# The kit has one set of extraction rules, so the three corners' files hold
# the same parasitics
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics
foreach corner {SS TT FF} {
  write_spef $build/6_final_$corner.spef
}
read_spef $build/6_final_SS.spef

check_wiring
detailed_route -check_only -output_drc $reports/6_final_drc.rpt
report_stage 6_final
report_design_area

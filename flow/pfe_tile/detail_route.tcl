# pfe_tile detailed route

source flow/pfe_tile/clocked.tcl
open_clocked_stage 5_1_global_route.odb
set reports $build/reports

set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter 64 -verbose 1
check_wiring
check_antennas -report_file $reports/5_2_antenna.txt

# A route that ends with violations stops the flow here
if {[file size $reports/5_2_route_drc.rpt] > 0} {
  error "pfe_tile: detailed routing left violations, see $reports/5_2_route_drc.rpt"
}

# Extraction drops the router's patches, so the checkpoint is written first
write_db $build/5_2_route.odb

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_stage 5_2_route

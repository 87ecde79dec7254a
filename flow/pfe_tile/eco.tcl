# pfe_tile ECO on the routed tile: the last setup, hold and limit misses on
# extracted wires

source flow/pfe_tile/clocked.tcl
open_clocked_stage 5_2_route.odb
set reports $build/reports

set_routing_layers -signal M2-M6 -clock M4-M6
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
with_output_to_variable limits_before {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts [format "pfe_tile: before the ECO setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Each round reroutes what it changed and extracts again, and a round that
# loses slack is taken back. Hold under 2 ps starts a round too, as a small
# reserve against the difference between this extraction and sign-off's.
if {$setup_before < 0 || $hold_before < 2 || [string trim $limits_before] ne ""} {
  repair_routed_timing -hold_margin 2 -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args [list -output_drc $reports/5_3_eco_drc.rpt]
}

check_placement
check_wiring
check_constraints
write_db $build/5_3_eco.odb

extract_parasitics -for_timing
report_stage 5_3_eco

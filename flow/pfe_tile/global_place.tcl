# pfe_tile global placement

source flow/pfe_tile/setup.tcl
open_stage 2_2_scan.odb

global_placement -timing_driven -routability_driven -density 0.62

# Checks
check_constraints [open_scan_inputs]
check_macros
check_supplies -floorplanning

report_design_area
write_db $build/3_1_global_place.odb

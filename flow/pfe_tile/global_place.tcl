# pfe_tile global placement

source flow/pfe_tile/setup.tcl
open_stage 2_2_scan.odb

global_placement -timing_driven -routability_driven -density 0.62

report_design_area
write_db $build/3_1_global_place.odb

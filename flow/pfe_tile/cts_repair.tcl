# pfe_tile repair after the clock tree: setup at SS, hold at FF

source flow/pfe_tile/clocked.tcl
open_clocked_stage 4_1_cts.odb
estimate_parasitics -placement

repair_design
repair_setup

# A hold margin of 5 ps covers the difference between the placement
# estimate and the extracted wires
repair_timing -hold -hold_margin 5
detailed_placement

check_placement
check_supplies
check_constraints
estimate_parasitics -placement
report_stage 4_2_cts_repair

write_db $build/4_2_cts_repair.odb

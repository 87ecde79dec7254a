# eumelanin_pfe constraints of one mode (MODE), as the routed top reads them

source flow/eumelanin_pfe/load.tcl
set ::env(SDC_FILE) constraints/eumelanin_pfe/$::env(MODE).sdc
set ::clock_tree_built 1
open_stage 5_4_fill.odb
set_propagated_clock [all_clocks]
write_sdc $results/final/eumelanin_pfe_$::env(MODE).sdc

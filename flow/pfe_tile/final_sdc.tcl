# pfe_tile constraints of one mode (SDC_MODE) as the final layout reads them

source flow/pfe_tile/clocked.tcl
set mode $::env(SDC_MODE)

read_libraries {SS}
read_db $build/6_final.odb
with_output_to_variable graph_notes { report_worst_slack -max }
set ::clock_tree_built 1
read_constraints constraints/pfe_tile/$mode.sdc
set_propagated_clock [all_clocks]

write_sdc -digits 3 $build/6_final_$mode.sdc

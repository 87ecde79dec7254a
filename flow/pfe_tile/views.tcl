# pfe_tile timing view at one corner (VIEW_CORNER), from the checkpoint
# VIEW_DB into VIEW_DIR

source flow/pfe_tile/setup.tcl
set corner $::env(VIEW_CORNER)
set checkpoint $::env(VIEW_DB)

# One corner in the session, or the fast view would take the slow corner's
# clock-to-output
read_libraries [list $corner]
read_db $build/$checkpoint.odb
source $platform/setRC.tcl

# The routed tile is timed with its tree and extracted wires. The SDC is read
# before the parasitics, because a load set after them is timed wrongly until
# they are read again.
if {$checkpoint eq "6_final"} {
  with_output_to_variable graph_notes { report_worst_slack -max }
  set ::clock_tree_built 1
  read_constraints constraints/pfe_tile/views.sdc
  set_propagated_clock [all_clocks]
  read_spef $build/6_final_$corner.spef
} else {
  read_constraints constraints/pfe_tile/views.sdc
  set_clock_transition 50 [get_clocks clk_core]
  estimate_parasitics -placement
}

write_timing_model -library_name pfe_tile_$corner $::env(VIEW_DIR)/pfe_tile_$corner.lib

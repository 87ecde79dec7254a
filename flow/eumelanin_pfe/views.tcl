# eumelanin_pfe timing view at one corner (VIEW_CORNER) into VIEW_DIR, with
# the macros' views of that corner in VIEW_MACRO_LIBS

source flow/eumelanin_pfe/load.tcl
set corner $::env(VIEW_CORNER)

# Kit cells first, since the first Liberty sets the units. One corner in the
# session, or the fast view would take the slow corner's clock-to-output.
# The files are named by their dates, because the kit holds a second SIMPLE
# RVT file at FF (250407) that sign-off does not read.
foreach vt {R L SL} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach lib $::env(VIEW_MACRO_LIBS) {
  read_liberty $lib
}
read_db $results/5_4_fill.odb

# Routed top with its tree and extracted wires. The constraints go in before
# the parasitics, since a load set after read_spef is timed wrongly until
# the file is read again.
set ::clock_tree_built 1
set ::env(SDC_FILE) constraints/eumelanin_pfe/views/views.sdc
read_constraints
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $results/final/eumelanin_pfe_$corner.spef

write_timing_model -library_name eumelanin_pfe_$corner $::env(VIEW_DIR)/eumelanin_pfe_$corner.lib

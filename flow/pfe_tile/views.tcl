# pfe_tile timing view at one corner (VIEW_CORNER), for the top

source flow/pfe_tile/setup.tcl
set corner $::env(VIEW_CORNER)

# One corner in the session, or the fast view would take the slow corner's
# clock-to-output
read_libraries [list $corner]
read_db $build/3_3_place.odb
read_constraints constraints/pfe_tile/views.sdc
set_clock_transition 50 [get_clocks clk_core]
source $platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name pfe_tile_$corner $build/views/pfe_tile_$corner.lib

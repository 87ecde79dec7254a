# pfe_tile fill: decap and filler cells in every gap of the rows

source flow/pfe_tile/clocked.tcl
open_clocked_stage 5_3_eco.odb

# Each flavour has its own implant, so gaps beside LVT cells take LVT fill
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect

check_placement
check_supplies
detailed_route -check_only -output_drc $build/reports/5_4_fill_drc.rpt

write_db $build/5_4_fill.odb

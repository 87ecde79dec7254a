# pfe_tile abstract for the top

source flow/pfe_tile/setup.tcl
read_db $build/3_3_place.odb

write_abstract_lef -bloat_occupied_layers $build/views/pfe_tile.lef

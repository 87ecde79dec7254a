# pfe_tile abstract for the top, from the checkpoint VIEW_DB into VIEW_DIR

source flow/pfe_tile/setup.tcl
read_db $build/$::env(VIEW_DB).odb

write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/pfe_tile.lef

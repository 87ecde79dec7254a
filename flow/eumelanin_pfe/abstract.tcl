# eumelanin_pfe abstract for the level above, from the routed database into
# VIEW_DIR

source flow/eumelanin_pfe/load.tcl
read_db $results/5_4_fill.odb

write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/eumelanin_pfe.lef

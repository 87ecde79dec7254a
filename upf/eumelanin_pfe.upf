# Power intent of eumelanin_pfe: always-on VDD and the board-switched VDD_SW

# Domains
create_power_domain PD_AON -include_scope
create_power_domain PD_SW -elements {u_tile4 u_tile5 u_tile6 u_tile7}

# Supplies
create_supply_port VDD -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_AON -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

# VDD_SW is switched by the board regulator, so the chip holds no power
# switch. The sequencer on clk_pm asks for it through pm_off_ack.
add_port_state VDD -state {ON 0.63}
add_port_state VDD_SW -state {ON 0.63} -state {OFF off}
add_port_state VSS -state {GND 0.0}

create_pst pfe_states -supplies {VDD VDD_SW VSS}
add_pst_state all_on -pst pfe_states -state {ON ON GND}
add_pst_state switched_off -pst pfe_states -state {ON OFF GND}

# Isolation of match and scan_out of tiles 4 to 7 is written in the top RTL
# as AND gates next to the tile pins (module pfe_match_align), driven by the
# core-side isolation registers and forced open by test_mode. No cells are
# to be inferred for it.
set_isolation sw_outputs -domain PD_SW -applies_to outputs -no_isolation

# The key chain between switched tiles stays inside PD_SW, and the inputs of
# the switched tiles need no isolation, since they are driven from VDD.
set_isolation sw_inputs -domain PD_SW -applies_to inputs -no_isolation

# Mode func_swoff: tiles 4 to 7 switched off and isolated (ps, fF)

set core_period 833.3
set pm_period 10000.0
set key_input_max 330
set result_output_max 420

source constraints/eumelanin_pfe/clocks.sdc

# Test mode is off in operation, so the clamps follow the isolation registers
set_case_analysis 0 [get_ports test_mode]
# No shift in operation, so every flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# VDD_SW is off: the column 2 isolation register holds the clamps of tiles 4
# and 6 closed (its QN low), so nothing from them into always-on logic is timed
set_case_analysis 0 [get_pins {u_align.iso_column2*/QN}]
# Likewise the column 3 register for the clamps of tiles 5 and 7
set_case_analysis 0 [get_pins {u_align.iso_column3*/QN}]

source constraints/eumelanin_pfe/boundary.sdc
source /opt/signoff/sdc.tcl
source constraints/eumelanin_pfe/core_ports.sdc
source constraints/eumelanin_pfe/pm_ports.sdc
source constraints/eumelanin_pfe/crossings.sdc

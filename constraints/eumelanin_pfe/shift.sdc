# Mode shift: scan shift at 200 MHz on both clocks (ps, fF)

set core_period 5000.0
set pm_period 5000.0
set key_input_max [expr {0.5 * $core_period}]
set result_output_max [expr {0.5 * $core_period}]

source constraints/eumelanin_pfe/clocks.sdc

# Test mode holds the clamps open, so the chains of tiles 4 to 7 reach their
# ports
set_case_analysis 1 [get_ports test_mode]
# Shift: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/eumelanin_pfe/boundary.sdc
source /opt/signoff/sdc.tcl
source constraints/eumelanin_pfe/core_ports.sdc
source constraints/eumelanin_pfe/pm_ports.sdc
source constraints/eumelanin_pfe/crossings.sdc

# Mode func: all tiles on (ps, fF)

set core_period 833.3
set pm_period 10000.0
set key_input_max 330
set result_output_max 420

source constraints/eumelanin_pfe/clocks.sdc

# Test mode is off in operation, so the clamps follow the sequencer
set_case_analysis 0 [get_ports test_mode]
# No shift in operation, so every flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

source constraints/eumelanin_pfe/boundary.sdc
source /opt/signoff/sdc.tcl
source constraints/eumelanin_pfe/core_ports.sdc
source constraints/eumelanin_pfe/pm_ports.sdc
source constraints/eumelanin_pfe/crossings.sdc

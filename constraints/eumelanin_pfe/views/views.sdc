# Timing views of the top for the level above (ps, fF)

# The budgets of func without the input drivers, since a timing model can
# count a driving cell into every arc and the level above adds its own.
# test_mode and scan_en are left free so that the views also carry the test
# arcs. The file sits below constraints/eumelanin_pfe/ because every layout
# stage of the top takes all SDC files of that folder as inputs.
set core_period 833.3
set pm_period 10000.0
set key_input_max 330
set result_output_max 420

source constraints/eumelanin_pfe/clocks.sdc

set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
source constraints/eumelanin_pfe/core_ports.sdc
source constraints/eumelanin_pfe/pm_ports.sdc
source constraints/eumelanin_pfe/crossings.sdc

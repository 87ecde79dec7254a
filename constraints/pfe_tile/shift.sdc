# Mode shift: scan shift at 200 MHz (ps, fF)

set core_period 5000.0

source constraints/pfe_tile/clocks.sdc

# Shift: every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source constraints/pfe_tile/drivers.sdc
source /opt/signoff/sdc.tcl
source constraints/pfe_tile/ports.sdc

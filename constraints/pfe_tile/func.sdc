# Mode func: operation (ps, fF)

set core_period 833.3

source constraints/pfe_tile/clocks.sdc

# No shift in operation, so every flop takes its functional input and every
# clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

source constraints/pfe_tile/drivers.sdc
source /opt/signoff/sdc.tcl
source constraints/pfe_tile/ports.sdc

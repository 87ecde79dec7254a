# Layout constraints: the clock and budgets of func, with scan_en left free so
# that placement and repair also see the shift paths (ps, fF)

set core_period 833.3

source constraints/pfe_tile/clocks.sdc
source constraints/pfe_tile/drivers.sdc
source /opt/signoff/sdc.tcl
source constraints/pfe_tile/ports.sdc

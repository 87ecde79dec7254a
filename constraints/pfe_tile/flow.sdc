# Layout constraints: the clock and budgets of func, with scan_en left free so
# that placement and repair also see the shift paths (ps, fF)

set core_period 833.3

source constraints/pfe_tile/clocks.sdc
source constraints/pfe_tile/drivers.sdc
source /opt/signoff/sdc.tcl
source constraints/pfe_tile/ports.sdc

# scan_en reaches scan_out through the output gates alone. scan_en is static
# at the interface, and each mode holds it by case analysis (func 0, shift 1),
# so no mode times a change on this path. At the func period the two port
# budgets would ask for the whole cycle, so the layout leaves it out.
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]

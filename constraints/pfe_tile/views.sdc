# Timing views of the tile for the top (ps, fF)

# The budgets of func without input drivers, because the timing model would
# count the driving cell into every arc and the top adds its own. scan_en is
# left free so that the views also carry the shift arcs.
set core_period 833.3

source constraints/pfe_tile/clocks.sdc
source /opt/signoff/sdc.tcl
source constraints/pfe_tile/ports.sdc

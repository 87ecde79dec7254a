# Clocks, margins and OCV of eumelanin_pfe (ps, fF)

set_units -time ps -capacitance fF

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_pm -period $pm_period [get_ports clk_pm]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The action-table SRAM has a typical view only, so its own delays get twice
# the usual derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

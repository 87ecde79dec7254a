# clk_core, margins and OCV of pfe_tile (ps, fF)

set_units -time ps -capacitance fF

create_clock -name clk_core -period $core_period [get_ports clk_core]

set_clock_uncertainty -setup 25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Crossings between clk_core and clk_pm, and asynchronous inputs

# Every crossing is a one-bit level into a two-flop synchronizer. Bound the
# wire to the first stage to one period of the faster clock, so the
# synchronizer gets nearly its full settling time, and drop the hold check,
# which has no meaning between unrelated clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pm]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_pm] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pm]
set_false_path -hold -from [get_clocks clk_pm] -to [get_clocks clk_core]

# The resets and the board's handshake inputs change at any time and enter
# through synchronizers. Their input delay takes half of the capturing
# period, and the bound leaves the other half to the wire to the first stage.
# Hold is meaningless for an input that no clock launches.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay $pm_period -ignore_clock_latency -from [get_ports {rst_pm_n pm_off_req pm_pgood}]
set_false_path -hold -from [get_ports {rst_core_n rst_pm_n pm_off_req pm_pgood}]

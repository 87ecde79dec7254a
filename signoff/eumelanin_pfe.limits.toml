# Eumelanin-PFE top level, with eight pfe_tile partitions and the action-table SRAM
kind = "block"
kit = "asap7"

# Twice the estimate of 12,000 cells for the top's own logic
cells = 24000

[limits]
# Static drop from the bumps to the tile pins, at the workload's power. With the
# tile's 0.4% this gives 3% at 1.25 times the peak workload.
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw = { fakeram7_128x64 = 4.0 }

# Clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func", "func_swoff"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_pm"
modes = ["func", "func_swoff"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# Key from the parser
[[timing.port]]
name = "key_*"
modes = ["func", "func_swoff"]
input_ns = [0.0, 0.330]

# Result to the capture DMA queue manager
[[timing.port]]
name = "res_*"
modes = ["func", "func_swoff"]
output_ns = [0.0, 0.420]

# Power handshake with the board power controller, on clk_pm
[[timing.port]]
name = "pm_*"
modes = ["func", "func_swoff"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every other port, and every port in scan shift
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# One key per cycle, sustained, in the workload run
[[goal]]
figure = "bench_results_per_cycle"
min = 1.0

# Key-to-result latency over every run, for the header-hold buffer
[[goal]]
figure = "bench_max_latency_cycles"
max = 16

# Outline at RTL freeze: a 2:1 die around two rows of four tiles (each a
# square at 52% utilization, 85.86 um), 12 um channels and the strips for the
# top's own logic, 423.36 x 211.68 um = 89,617 um2
[[goal]]
figure = "die_area_um2"
max = 90000

# Filter tile, hardened and instanced eight times in eumelanin_pfe
kind = "block"
kit = "asap7"

# Twice the estimate of 26,000 cells a tile
cells = 52000

[limits]
# Static drop inside the tile at the workload's power. With the top's 2.0% this
# gives 3% at 1.25 times the peak workload, since static drop scales with current.
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# Outline at RTL freeze: a square at 52% utilization of the synthesized tile
# with N_CMP = 40, 85.86 x 85.86 um = 7,372 um2
[[goal]]
figure = "die_area_um2"
max = 7400

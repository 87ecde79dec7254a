include = ["signoff/pfe_tile.limits.toml", "signoff/pfe_tile.function.toml"]

[files]
synth = "build/pfe_tile/1_synth.v"
def = "build/pfe_tile/6_final.def"
gds = "build/pfe_tile/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement, so scan_out, tied low in the RTL, is driven only in the layout"

[[mode]]
name = "func"
sdc = ["constraints/pfe_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pfe_tile/shift.sdc"]

# Port budgets, as the constraints derive them: half of the period at every
# port but kout, which gives the next tile 60%
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "kout_*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "kout_*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[power]
# Power and drop over the workload's sustained window alone, one key a
# cycle, as the bench's sustained_from_ns and sustained_to_ns figures give it
from_ns = 2450.3
to_ns = 4449.5

# The top feeds the tile from M7 straps 10.8 um apart that cross the tile's M6
# straps, so each M6 strap is fed at those crossings: VDD at x = 2.0 + 10.8 k
# and VSS at x = 7.4 + 10.8 k (um, tile coordinates)
sources.VDD = [
  ["M6", 2.0, 1.977], ["M6", 12.8, 1.977], ["M6", 23.6, 1.977], ["M6", 34.4, 1.977], ["M6", 45.2, 1.977], ["M6", 56.0, 1.977], ["M6", 66.8, 1.977], ["M6", 77.6, 1.977],
  ["M6", 2.0, 7.377], ["M6", 12.8, 7.377], ["M6", 23.6, 7.377], ["M6", 34.4, 7.377], ["M6", 45.2, 7.377], ["M6", 56.0, 7.377], ["M6", 66.8, 7.377], ["M6", 77.6, 7.377],
  ["M6", 2.0, 12.777], ["M6", 12.8, 12.777], ["M6", 23.6, 12.777], ["M6", 34.4, 12.777], ["M6", 45.2, 12.777], ["M6", 56.0, 12.777], ["M6", 66.8, 12.777], ["M6", 77.6, 12.777],
  ["M6", 2.0, 18.177], ["M6", 12.8, 18.177], ["M6", 23.6, 18.177], ["M6", 34.4, 18.177], ["M6", 45.2, 18.177], ["M6", 56.0, 18.177], ["M6", 66.8, 18.177], ["M6", 77.6, 18.177],
  ["M6", 2.0, 23.577], ["M6", 12.8, 23.577], ["M6", 23.6, 23.577], ["M6", 34.4, 23.577], ["M6", 45.2, 23.577], ["M6", 56.0, 23.577], ["M6", 66.8, 23.577], ["M6", 77.6, 23.577],
  ["M6", 2.0, 28.977], ["M6", 12.8, 28.977], ["M6", 23.6, 28.977], ["M6", 34.4, 28.977], ["M6", 45.2, 28.977], ["M6", 56.0, 28.977], ["M6", 66.8, 28.977], ["M6", 77.6, 28.977],
  ["M6", 2.0, 34.377], ["M6", 12.8, 34.377], ["M6", 23.6, 34.377], ["M6", 34.4, 34.377], ["M6", 45.2, 34.377], ["M6", 56.0, 34.377], ["M6", 66.8, 34.377], ["M6", 77.6, 34.377],
  ["M6", 2.0, 39.777], ["M6", 12.8, 39.777], ["M6", 23.6, 39.777], ["M6", 34.4, 39.777], ["M6", 45.2, 39.777], ["M6", 56.0, 39.777], ["M6", 66.8, 39.777], ["M6", 77.6, 39.777],
  ["M6", 2.0, 45.177], ["M6", 12.8, 45.177], ["M6", 23.6, 45.177], ["M6", 34.4, 45.177], ["M6", 45.2, 45.177], ["M6", 56.0, 45.177], ["M6", 66.8, 45.177], ["M6", 77.6, 45.177],
  ["M6", 2.0, 50.577], ["M6", 12.8, 50.577], ["M6", 23.6, 50.577], ["M6", 34.4, 50.577], ["M6", 45.2, 50.577], ["M6", 56.0, 50.577], ["M6", 66.8, 50.577], ["M6", 77.6, 50.577],
  ["M6", 2.0, 55.977], ["M6", 12.8, 55.977], ["M6", 23.6, 55.977], ["M6", 34.4, 55.977], ["M6", 45.2, 55.977], ["M6", 56.0, 55.977], ["M6", 66.8, 55.977], ["M6", 77.6, 55.977],
  ["M6", 2.0, 61.377], ["M6", 12.8, 61.377], ["M6", 23.6, 61.377], ["M6", 34.4, 61.377], ["M6", 45.2, 61.377], ["M6", 56.0, 61.377], ["M6", 66.8, 61.377], ["M6", 77.6, 61.377],
  ["M6", 2.0, 66.777], ["M6", 12.8, 66.777], ["M6", 23.6, 66.777], ["M6", 34.4, 66.777], ["M6", 45.2, 66.777], ["M6", 56.0, 66.777], ["M6", 66.8, 66.777], ["M6", 77.6, 66.777],
  ["M6", 2.0, 72.177], ["M6", 12.8, 72.177], ["M6", 23.6, 72.177], ["M6", 34.4, 72.177], ["M6", 45.2, 72.177], ["M6", 56.0, 72.177], ["M6", 66.8, 72.177], ["M6", 77.6, 72.177],
  ["M6", 2.0, 77.577], ["M6", 12.8, 77.577], ["M6", 23.6, 77.577], ["M6", 34.4, 77.577], ["M6", 45.2, 77.577], ["M6", 56.0, 77.577], ["M6", 66.8, 77.577], ["M6", 77.6, 77.577],
  ["M6", 2.0, 82.977], ["M6", 12.8, 82.977], ["M6", 23.6, 82.977], ["M6", 34.4, 82.977], ["M6", 45.2, 82.977], ["M6", 56.0, 82.977], ["M6", 66.8, 82.977], ["M6", 77.6, 82.977],
]
sources.VSS = [
  ["M6", 7.4, 1.593], ["M6", 18.2, 1.593], ["M6", 29.0, 1.593], ["M6", 39.8, 1.593], ["M6", 50.6, 1.593], ["M6", 61.4, 1.593], ["M6", 72.2, 1.593], ["M6", 83.0, 1.593],
  ["M6", 7.4, 6.993], ["M6", 18.2, 6.993], ["M6", 29.0, 6.993], ["M6", 39.8, 6.993], ["M6", 50.6, 6.993], ["M6", 61.4, 6.993], ["M6", 72.2, 6.993], ["M6", 83.0, 6.993],
  ["M6", 7.4, 12.393], ["M6", 18.2, 12.393], ["M6", 29.0, 12.393], ["M6", 39.8, 12.393], ["M6", 50.6, 12.393], ["M6", 61.4, 12.393], ["M6", 72.2, 12.393], ["M6", 83.0, 12.393],
  ["M6", 7.4, 17.793], ["M6", 18.2, 17.793], ["M6", 29.0, 17.793], ["M6", 39.8, 17.793], ["M6", 50.6, 17.793], ["M6", 61.4, 17.793], ["M6", 72.2, 17.793], ["M6", 83.0, 17.793],
  ["M6", 7.4, 23.193], ["M6", 18.2, 23.193], ["M6", 29.0, 23.193], ["M6", 39.8, 23.193], ["M6", 50.6, 23.193], ["M6", 61.4, 23.193], ["M6", 72.2, 23.193], ["M6", 83.0, 23.193],
  ["M6", 7.4, 28.593], ["M6", 18.2, 28.593], ["M6", 29.0, 28.593], ["M6", 39.8, 28.593], ["M6", 50.6, 28.593], ["M6", 61.4, 28.593], ["M6", 72.2, 28.593], ["M6", 83.0, 28.593],
  ["M6", 7.4, 33.993], ["M6", 18.2, 33.993], ["M6", 29.0, 33.993], ["M6", 39.8, 33.993], ["M6", 50.6, 33.993], ["M6", 61.4, 33.993], ["M6", 72.2, 33.993], ["M6", 83.0, 33.993],
  ["M6", 7.4, 39.393], ["M6", 18.2, 39.393], ["M6", 29.0, 39.393], ["M6", 39.8, 39.393], ["M6", 50.6, 39.393], ["M6", 61.4, 39.393], ["M6", 72.2, 39.393], ["M6", 83.0, 39.393],
  ["M6", 7.4, 44.793], ["M6", 18.2, 44.793], ["M6", 29.0, 44.793], ["M6", 39.8, 44.793], ["M6", 50.6, 44.793], ["M6", 61.4, 44.793], ["M6", 72.2, 44.793], ["M6", 83.0, 44.793],
  ["M6", 7.4, 50.193], ["M6", 18.2, 50.193], ["M6", 29.0, 50.193], ["M6", 39.8, 50.193], ["M6", 50.6, 50.193], ["M6", 61.4, 50.193], ["M6", 72.2, 50.193], ["M6", 83.0, 50.193],
  ["M6", 7.4, 55.593], ["M6", 18.2, 55.593], ["M6", 29.0, 55.593], ["M6", 39.8, 55.593], ["M6", 50.6, 55.593], ["M6", 61.4, 55.593], ["M6", 72.2, 55.593], ["M6", 83.0, 55.593],
  ["M6", 7.4, 60.993], ["M6", 18.2, 60.993], ["M6", 29.0, 60.993], ["M6", 39.8, 60.993], ["M6", 50.6, 60.993], ["M6", 61.4, 60.993], ["M6", 72.2, 60.993], ["M6", 83.0, 60.993],
  ["M6", 7.4, 66.393], ["M6", 18.2, 66.393], ["M6", 29.0, 66.393], ["M6", 39.8, 66.393], ["M6", 50.6, 66.393], ["M6", 61.4, 66.393], ["M6", 72.2, 66.393], ["M6", 83.0, 66.393],
  ["M6", 7.4, 71.793], ["M6", 18.2, 71.793], ["M6", 29.0, 71.793], ["M6", 39.8, 71.793], ["M6", 50.6, 71.793], ["M6", 61.4, 71.793], ["M6", 72.2, 71.793], ["M6", 83.0, 71.793],
  ["M6", 7.4, 77.193], ["M6", 18.2, 77.193], ["M6", 29.0, 77.193], ["M6", 39.8, 77.193], ["M6", 50.6, 77.193], ["M6", 61.4, 77.193], ["M6", 72.2, 77.193], ["M6", 83.0, 77.193],
  ["M6", 7.4, 82.593], ["M6", 18.2, 82.593], ["M6", 29.0, 82.593], ["M6", 39.8, 82.593], ["M6", 50.6, 82.593], ["M6", 61.4, 82.593], ["M6", 72.2, 82.593], ["M6", 83.0, 82.593],
]

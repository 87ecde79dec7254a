include = "signoff/pfe_tile.limits.toml"

[files]
synth = "build/pfe_tile/1_synth.v"
def = "build/pfe_tile/3_3_place.def"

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

include = ["signoff/eumelanin_pfe.limits.toml", "signoff/eumelanin_pfe.function.toml",
  "signoff/eumelanin_pfe.common.toml"]

[files]
synth = "build/eumelanin_pfe/1_synth/eumelanin_pfe.v"
def = "build/eumelanin_pfe/final/eumelanin_pfe.def"
gds = "build/eumelanin_pfe/final/eumelanin_pfe.gds"


# The two repaired defects of the top, each planted again: the bench must
# catch it in the run that tests it
[[fault]]
patch = "tests/faults/test_mode_write_gate.patch"
fails = "bench:run/test=power"

[[fault]]
patch = "tests/faults/ack_before_clamps.patch"
fails = "bench:run/test=pm_reset"

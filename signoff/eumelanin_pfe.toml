include = ["signoff/eumelanin_pfe.limits.toml", "signoff/eumelanin_pfe.function.toml",
  "signoff/eumelanin_pfe.common.toml"]

[files]
synth = "build/eumelanin_pfe/1_synth/eumelanin_pfe.v"
def = "build/eumelanin_pfe/final/eumelanin_pfe.def"
gds = "build/eumelanin_pfe/final/eumelanin_pfe.gds"


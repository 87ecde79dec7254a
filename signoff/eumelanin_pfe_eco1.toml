# ECO 1 on the routed release 1.3 top: the match field in bits [23:16] of the
# result record, in metal and vias alone from the top's spare cells
include = ["signoff/eumelanin_pfe.limits.toml", "signoff/eumelanin_pfe.function.toml",
  "signoff/eumelanin_pfe.common.toml"]

design = "designs/eumelanin_pfe_eco1.json"

[files]
synth = "build/eumelanin_pfe_eco1/1_synth/eumelanin_pfe.v"
def = "build/eumelanin_pfe_eco1/final/eumelanin_pfe.def"
gds = "build/eumelanin_pfe_eco1/final/eumelanin_pfe.gds"

# The base layers, the ports and pins, the outline, the clock tree and every
# layer from V5 up stay as release 1.3 has them. The change itself is in M1
# to M5 and V1 to V4, which are left out of the held layers.
[frozen]
start = "build/eumelanin_pfe/final/eumelanin_pfe.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_g17_flop0", "spare_g17_flop1", "spare_g17_flop2", "spare_g17_flop3", "spare_g17_flop4",
  "spare_g17_flop5", "spare_g17_flop6"]
reason = "the seven spare flops that hold the matching filter's number join the stage 11 clock leaf (clkbuf_0__06188_) as its only new sinks"

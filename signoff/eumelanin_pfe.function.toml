# Function sign-off settings of the top level

[[coverage.exclude]]
module = "pfe_power_seq"
text = ["default: begin"]
reason = "the sequencer's two unused state codes (010 and 110) are reached from no state and no input, so its default arm never runs"

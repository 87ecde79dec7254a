# pfe_tile clock tree

source flow/pfe_tile/clocked.tcl
open_stage 3_4_place.odb
set_clock_wires
estimate_parasitics -placement

# LVT buffers only. The skew bound keeps the port registers near the mean
# arrival that the port budgets count from, and the slew aim leaves the
# 60 ps limit at TT some room at SS. The tree is built without looking at the
# data paths: with them the builder added a level, 120 buffers and 30 ps of
# latency for 1.4 ps of setup, and the latency is the top's budget too.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set_routing_layers -signal M2-M6 -clock M4-M6
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
  -max_skew 25 -max_slew 50 -no_timing
detailed_placement

# Timing with the tree, before any repair
set ::clock_tree_built 1
read_constraints constraints/pfe_tile/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

check_placement
check_supplies
check_constraints
report_stage 4_1_cts

write_db $build/4_1_cts.odb

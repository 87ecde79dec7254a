# Port budgets against the mean clock arrival at the tile's registers (ps, fF)

# The key chain runs from one tile's S0 register through its kout pins and a
# 12 um channel to the next tile's S0. The sending tile keeps 40% of the
# period (kout output delay 60%) and the receiving tile 50% (kin input delay
# 50%), so 10% (83 ps) is left for the channel wire, under 5 ps, and for the
# clock skew between the two tiles, about 32 ps of OCV on the unshared
# branches. The first tile of a row gets kin from the top's input register
# over the same channel, which takes less than a tile's share.
#
# match feeds the top's clamp and an alignment register in the central channel,
# and tile_rst comes from a top register there, so both split the period
# evenly with the top. tile_id is tied at the top, and the scan ports take
# half of the period too.
#
# Every minimum delay is 0. A neighbour's register and port buffer take 52 ps
# at FF, so the hold side holds for up to 52 ps of skew between tiles.

# Loads: 12 um of channel wire and the pin of a port buffer or a clamp
set_load 4 [all_outputs]

set tile_clock [at_mean_arrival clk_core]
set half_period [expr {round(0.5 * $core_period)}]

# Key chain
set key_inputs [get_ports {kin_valid kin_wr kin_wr_tile[*] kin_wr_addr[*] kin_data[*]}]
set_input_delay {*}$tile_clock -max $half_period $key_inputs
set_input_delay {*}$tile_clock -min 0 $key_inputs

set key_outputs [get_ports {kout_valid kout_wr kout_wr_tile[*] kout_wr_addr[*] kout_data[*]}]
set_output_delay {*}$tile_clock -max [expr {round(0.6 * $core_period)}] $key_outputs
set_output_delay {*}$tile_clock -min 0 $key_outputs

# Matches
set_output_delay {*}$tile_clock -max $half_period [get_ports {match[*]}]
set_output_delay {*}$tile_clock -min 0 [get_ports {match[*]}]

# Reset and tile number
set control_inputs [get_ports {tile_rst tile_id[*]}]
set_input_delay {*}$tile_clock -max $half_period $control_inputs
set_input_delay {*}$tile_clock -min 0 $control_inputs

# Scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$tile_clock -max $half_period $scan_inputs
set_input_delay {*}$tile_clock -min 0 $scan_inputs

set_output_delay {*}$tile_clock -max $half_period [get_ports {scan_out[*]}]
set_output_delay {*}$tile_clock -min 0 [get_ports {scan_out[*]}]

# Ports on clk_pm: power handshake, its reset and the sequencer's scan chain

set pm_clock [at_mean_arrival clk_pm]

set_input_delay {*}$pm_clock -max [expr {0.5 * $pm_period}] [get_ports {scan_in[35]}]
set_input_delay {*}$pm_clock -min 0 [get_ports {scan_in[35]}]

# The handshake inputs and the reset are asynchronous, so their delay counts
# from the clock's edge at the port, as for rst_core_n
set pm_inputs [get_ports {pm_off_req pm_pgood rst_pm_n}]
set_input_delay -clock clk_pm -max [expr {0.5 * $pm_period}] $pm_inputs
set_input_delay -clock clk_pm -min 0 $pm_inputs

set pm_outputs [get_ports {pm_off_ack scan_out[35]}]
set_output_delay {*}$pm_clock -max [expr {0.5 * $pm_period}] $pm_outputs
set_output_delay {*}$pm_clock -min 0 $pm_outputs

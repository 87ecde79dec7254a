# Ports on clk_core: key in, result out, memory test and the core scan chains

set core_clock [at_mean_arrival clk_core]

# Key from the parser
set key_inputs [get_ports {key_valid key_cfg key_tag[*] key_data[*]}]
set_input_delay {*}$core_clock -max $key_input_max $key_inputs
set_input_delay {*}$core_clock -min 0 $key_inputs

# Result to the queue manager
set result_outputs [get_ports {res_valid res_action[*] res_tag[*]}]
set_output_delay {*}$core_clock -max $result_output_max $result_outputs
set_output_delay {*}$core_clock -min 0 $result_outputs

# Memory test, test control and the scan chains of the tiles and of the top
# on clk_core (bits 0 to 34)
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 35} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}

set core_inputs [get_ports [concat {bist_run test_mode scan_en} $core_scan_in]]
set_input_delay {*}$core_clock -max [expr {0.5 * $core_period}] $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs

# The core reset is asynchronous, so its delay counts from the clock's edge
# at the port rather than from the registers' mean arrival. Its bound in the
# crossing constraints ignores clock latency, which an input delay against a
# register pin would carry in after the tree.
set_input_delay -clock clk_core -max [expr {0.5 * $core_period}] [get_ports rst_core_n]
set_input_delay -clock clk_core -min 0 [get_ports rst_core_n]

set core_outputs [get_ports [concat {bist_done bist_fail} $core_scan_out]]
set_output_delay {*}$core_clock -max [expr {0.5 * $core_period}] $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Chip-level constraints of the top in mode func (ps, fF)

# The caller sets the clock arrivals of the integration notes at its corner
# (core_late, core_early, pm_late and pm_early). Maximum delays count from
# the late arrival and minimum delays from the early one.
set core_period 833.3
set pm_period 10000.0
set key_input_max 330
set result_output_max 420
set core_port_max [expr {0.5 * $core_period}]
set pm_port_max [expr {0.5 * $pm_period}]

set_units -time ps -capacitance fF

# Clocks
# The clocks are propagated through the driving cells on the clock ports,
# since the arrivals in the notes count from the clock edge ahead of them.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_pm -period $pm_period [get_ports clk_pm]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The view's delay arcs are nominal and take the block's 5% derate here.
# Its setup and hold arcs already carry that derate, and -cell_delay leaves
# them alone.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Key and result ports
set key_inputs [get_ports {key_valid key_cfg key_tag[*] key_data[*]}]
set_input_delay -clock clk_core -max [expr {$core_late + $key_input_max}] $key_inputs
set_input_delay -clock clk_core -min $core_early $key_inputs

set result_outputs [get_ports {res_valid res_action[*] res_tag[*]}]
set_output_delay -clock clk_core -max [expr {$result_output_max - $core_late}] $result_outputs
set_output_delay -clock clk_core -min [expr {-$core_early}] $result_outputs

# Memory test, test control and scan on clk_core
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 35} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set core_inputs [get_ports [concat {bist_run test_mode scan_en} $core_scan_in]]
set_input_delay -clock clk_core -max [expr {$core_late + $core_port_max}] $core_inputs
set_input_delay -clock clk_core -min $core_early $core_inputs

set core_outputs [get_ports [concat {bist_done bist_fail} $core_scan_out]]
set_output_delay -clock clk_core -max [expr {$core_port_max - $core_late}] $core_outputs
set_output_delay -clock clk_core -min [expr {-$core_early}] $core_outputs

# Power handshake and the sequencer's chain on clk_pm
set_input_delay -clock clk_pm -max [expr {$pm_late + $pm_port_max}] [get_ports {scan_in[35]}]
set_input_delay -clock clk_pm -min $pm_early [get_ports {scan_in[35]}]

set pm_outputs [get_ports {pm_off_ack scan_out[35]}]
set_output_delay -clock clk_pm -max [expr {$pm_port_max - $pm_late}] $pm_outputs
set_output_delay -clock clk_pm -min [expr {-$pm_early}] $pm_outputs

# Asynchronous inputs
# Their delays count from the clock edge at the port, as in the notes. The
# view has setup arcs alone for them, so no hold is timed.
set_input_delay -clock clk_core -max $core_port_max [get_ports rst_core_n]
set_input_delay -clock clk_core -min 0 [get_ports rst_core_n]
set pm_async_inputs [get_ports {pm_off_req pm_pgood rst_pm_n}]
set_input_delay -clock clk_pm -max $pm_port_max $pm_async_inputs
set_input_delay -clock clk_pm -min 0 $pm_async_inputs

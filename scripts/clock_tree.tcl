# Insertion delay of clk_core from its port to every register of both levels,
# and the skew over them, at one corner a session with the late derate

set corner $::env(CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set latency_limit 600.0
set skew_limit 100.0

# Libraries, netlists and parasitics
suppress_msg 1212
foreach flavour {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_128x64.lib
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design eumelanin_pfe

read_spef $::env(TOP_SPEF)
foreach tile [get_cells * -filter "ref_name == pfe_tile"] {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
puts "parasitics: $::env(PARASITICS)"

# Clocks and derates of mode func, with the clocks propagated
set core_period 833.3
set pm_period 10000.0
source constraints/eumelanin_pfe/clocks.sdc
set_propagated_clock [all_clocks]

# A level without a buffer or inverter on its clock net has no tree, and
# its latencies would be wire delays alone
set tree_cells {top 0 tile 0}
foreach cell [get_cells -hierarchical -filter "ref_name =~ *BUF* || ref_name =~ *INV*"] {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  if {![sta::is_clock $output]} continue
  set name [get_full_name $cell]
  if {[string match u_tile0/* $name]} {
    dict incr tree_cells tile
  } elseif {[string first / $name] < 0} {
    dict incr tree_cells top
  }
}
puts "clock tree cells: [dict get $tree_cells top] in the top, [dict get $tree_cells tile] in u_tile0"

# Latency of each register's clock pin, late and derated. The SRAM's clock
# pin is no register of the tree and is left out.
set latencies {}
foreach pin [all_registers -clock clk_core -rise_clock clk_core -clock_pins] {
  if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend latencies [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] earliest earliest_pin
lassign [lindex $latencies end] latest latest_pin
set skew [expr {$latest - $earliest}]
set tiles [llength [lsearch -all -index 1 $latencies u_tile*]]
puts [format "registers: %d, %d of them in the tiles" [llength $latencies] $tiles]
puts [format "shortest insertion delay %.1f ps at %s" $earliest $earliest_pin]
puts [format "longest insertion delay %.1f ps at %s" $latest $latest_pin]

# The insertion limit is for the slow corner, where the delay is longest
set faults {}
if {[dict get $tree_cells top] == 0 || [dict get $tree_cells tile] == 0} {
  lappend faults "no clock tree"
}
if {$corner eq "SS" && $latest > $latency_limit} {
  lappend faults [format "insertion delay %.1f ps over %.0f ps" $latest $latency_limit]
}
if {$skew > $skew_limit} {
  lappend faults [format "skew %.1f ps over %.0f ps" $skew $skew_limit]
}
set line [format "clk_core at $corner: insertion delay %.1f to %.1f ps, skew %.1f ps" $earliest $latest $skew]
if {[llength $faults]} {
  puts "FAIL $line: [join $faults {, }]"
  exit 1
}
puts "pass $line"

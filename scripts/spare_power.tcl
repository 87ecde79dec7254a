# Power of a level's spare cells at SS, from its routed netlist. Every spare
# input is tied low, so the figure is the leakage in that state.
#
# NETLIST, TOP, LIBS (the SS views, blanks between) and OUT from the
# environment.

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

set spares [get_cells -quiet spare_*]
if {[llength $spares] == 0} {
  error "no spare cells in $::env(NETLIST)"
}

puts "spare cells: [llength $spares]"

# The tie cells' level reaches every spare pin, which then never switches.
# Activity is given against a virtual clock of the core's period.
create_clock -name virtual_core -period 833.3
set_case_analysis 0 [get_pins spare_*_tie*/L]
set_power_activity -global -activity 0
report_power -instances $spares -digits 6 > $::env(OUT)

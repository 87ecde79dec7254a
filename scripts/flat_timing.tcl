# Flat timing of eumelanin_pfe with every tile's own netlist and parasitics,
# one mode at one corner

set corner $::env(CORNER)
set mode $::env(MODE)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Libraries
suppress_msg 1212
foreach flavour {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
# The SRAM has a typical view only, which the SDC derates by 10%
read_liberty $lib_dir/fakeram7_128x64.lib

# Netlists: the tile module comes from its netlist, not from its Liberty view
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design eumelanin_pfe

# Parasitics
read_spef $::env(TOP_SPEF)
foreach tile [get_cells * -filter "ref_name == pfe_tile"] {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
puts "parasitics: $::env(PARASITICS)"
report_parasitic_annotation

# A built tree is timed as propagated, and the port budgets then count from
# the mean arrival at the registers
if {$::env(TREE_BUILT)} {
  set clock_tree_built 1
}
read_sdc $::env(SDC_DIR)/$mode.sdc
if {$::env(TREE_BUILT)} {
  set_propagated_clock [all_clocks]
}
puts "clocks: [expr {$::env(TREE_BUILT) ? {propagated} : {ideal, no tree yet}}]"

# Clock gates in shift
# The timer passes no clock edge through an ICG whose SE is held at 1, which
# left every gated register untimed in shift. A case value of 0 on the gates'
# SE pins clashes with the port's, and the timer then drops the constant on
# that net: the shift sessions time the scan paths and, beyond them, the
# functional paths at the shift clocks.
if {$mode eq "shift"} {
  set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  set_case_analysis 0 [get_pins -of_objects $clock_gates -filter "lib_pin_name == SE"]
  puts "clock gates opened for shift: [llength $clock_gates]"
}

# Every endpoint timed
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set untimed [regexp -all -line {^\s+\S+$} $unconstrained]
puts "unconstrained endpoints: $untimed"

# Results
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# Paths into and out of named registers, such as those of a metal change
set field_line ""
if {[info exists ::env(FIELD_REGISTERS)] && [string trim $::env(FIELD_REGISTERS)] ne ""} {
  set registers [get_cells $::env(FIELD_REGISTERS)]
  set worst {}
  foreach {way pins} [list into [get_pins -of_objects $registers -filter "direction == input"] \
                           out_of [get_pins -of_objects $registers -filter "direction == output"]] {
    foreach delay {max min} {
      if {$way eq "into"} {
        set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1]
      } else {
        set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
      }
      if {![llength $paths]} {
        puts "FAIL $mode $corner: no $delay path $way the registers $::env(FIELD_REGISTERS)"
        exit 1
      }
      set path [lindex $paths 0]
      lappend worst [format "%s %s %.1f ps (%s to %s)" $way [expr {$delay eq "max" ? "setup" : "hold"}] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
      if {$way eq "into"} {
        report_checks -to $pins -path_delay $delay -digits 1
      } else {
        report_checks -through $pins -path_delay $delay -digits 1
      }
    }
  }
  set field_line [join $worst "; "]
  puts "field registers $mode $corner: $field_line"
}

set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
set line [format "%s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $mode $corner \
  [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] \
  [sta::time_sta_ui $hold_wns] [sta::time_sta_ui $hold_tns]]
if {$untimed > 0} {
  puts "FAIL $line, $untimed endpoints untimed"
  exit 1
}
if {$setup_wns < 0 || $hold_wns < 0} {
  puts "FAIL $line"
  exit 1
}
puts "pass $line"

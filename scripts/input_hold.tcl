# Hold slack of the clk_core inputs, flat over both levels, one mode at one
# corner. Reads the same files as flat_timing.tcl.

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
read_liberty $lib_dir/fakeram7_128x64.lib

# Netlists and parasitics
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design eumelanin_pfe
read_spef $::env(TOP_SPEF)
foreach tile [get_cells * -filter "ref_name == pfe_tile"] {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

# Constraints, with a built tree propagated as in the flat timing check
if {$::env(TREE_BUILT)} {
  set clock_tree_built 1
}
read_sdc $::env(SDC_DIR)/$mode.sdc
if {$::env(TREE_BUILT)} {
  set_propagated_clock [all_clocks]
}

# Worst hold path of each input group, and how many endpoints of the group
# have less slack than the layout's pad
set pad 20.0
set core_scan_in {}
for {set bit 0} {$bit < 35} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
}
foreach {name patterns} [list \
  "any path" {} \
  "key inputs" {key_valid key_cfg key_tag[*] key_data[*]} \
  "scan_in 0 to 34" $core_scan_in \
  "scan_en and test_mode" {scan_en test_mode} \
  "bist_run" {bist_run} \
] {
  set from_ports [expr {[llength $patterns] ? [list -from [get_ports $patterns]] : {}}]
  set paths [find_timing_paths {*}$from_ports -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} {
    puts [format "%s %s %-22s no timed hold path" $mode $corner $name]
    continue
  }
  # A new search frees the paths of the last one, so read them first
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set close [llength [find_timing_paths {*}$from_ports -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $pad]]
  puts [format "%s %s %-22s worst hold slack %6.1f ps, %s to %s, %d endpoints under %.0f ps" $mode $corner $name \
    $slack $from $to $close $pad]
}

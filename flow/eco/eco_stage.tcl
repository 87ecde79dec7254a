# Functional ECO on the routed top, in metal and vias alone: the edit list
# moves cell pins between nets, and only the nets that gained or lost a pin
# are routed again, below M6. No cell is added, removed, moved or resized.

source flow/eumelanin_pfe/load.tcl
source flow/eumelanin_pfe/settings.tcl
source $::env(ECO_HOOKS)

set eco_dir $::env(ECO_DIR)
set start $::env(ECO_START)
set reports $results/reports
file mkdir $reports

define_corners SS FF
foreach corner {SS FF} {
  foreach file [cell_libraries $corner] {
    read_liberty -corner $corner $file
  }
  foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty -corner $corner [string map [list _SS.lib _$corner.lib] $lib]
  }
}
read_db $start
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Start check
# The edit list names cells and nets of one database. Its DEF, written here
# as the base flow writes it, must match the committed checksum.
write_def $results/eco_start.def
set expected [lindex [split [string trim [read [open $eco_dir/start.sha256]]]] 0]
set found [lindex [exec sha256sum $results/eco_start.def] 0]
file delete $results/eco_start.def
if {$found ne $expected} {
  puts "ECO start check: FAIL, the start's DEF has sha256 $found, the ECO was made for $expected"
  exit 1
}
puts "ECO start check: pass, sha256 $found"

# Timing before
extract_routed $platform/rcx_patterns.rules
report_corners $reports/eco_before.txt

# Edits
set touched [dict create]
set new_nets {}
set edits [open $eco_dir/netlist.csv]
gets $edits
while {[gets $edits line] >= 0} {
  if {$line eq "" || [string match #* $line]} continue
  lassign [split $line ,] inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    puts "ECO edit: FAIL, no instance $inst_name"
    exit 1
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    puts "ECO edit: FAIL, $inst_name has no pin $pin"
    exit 1
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    lappend new_nets $net_name
  }
  $inst setDoNotTouch false
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    set held [$old isDoNotTouch]
    $old setDoNotTouch false
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  dict set touched $net_name 1
}
close $edits
puts "ECO edits: [llength $new_nets] new nets, [dict size $touched] nets touched"

# Nets left with a driver alone keep it, and the cell stays as a dead load
set touched_nets {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {[$net isSpecial]} {
    puts "ECO edit: FAIL, $name is a supply or special net"
    exit 1
  }
  lappend touched_nets $net
}

# Routing of the touched nets
# Each touched net loses its wire and is routed again on M2 to M5, so the
# masks of M6 and above stay those of the base. The global router has no
# capacity on M6 and M7 around the edits.
set_routing_layers -signal M2-M5 -clock M2-M5
set xs {}
set ys {}
foreach net $touched_nets {
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      lappend xs $x
      lappend ys $y
    }
  }
}
set margin [ord::microns_to_dbu 10.0]
set eco_box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
puts "ECO region: [lmap value $eco_box { format %.1f [ord::dbu_to_microns $value] }] um"

global_route -start_incremental
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
keep_nets_to_layers [lmap net $touched_nets { $net getName }] M2-M5
global_route -end_incremental -verbose
# The router's own layers stay the base's, or it routes anew every net with
# wire above them. The touched nets follow their guides, on M2 to M5.
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer -verbose 1
set faults [wiring_faults]
puts "wiring faults: $faults"

global_connect
check_supplies

# Timing after
extract_routed $platform/rcx_patterns.rules
report_corners $reports/eco_after.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/eco_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/eco_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
route_violations $reports/eco_route_violations.rpt

set list [open $results/eco_nets.txt w]
foreach net $touched_nets {
  puts $list [$net getName]
}
close $list
write_db $results/5_5_eco.odb

# Stage start and reports once the clock tree is built

source flow/pfe_tile/setup.tcl

# Clock wires run on M4 to M6, so they are estimated at M5's resistance, not
# at the platform's clock figure, which is more than twice as high
proc set_clock_wires {} {
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Both corners, the checkpoint, and the layout constraints read again with
# the tree in place, so that the port delays count from the mean register
# arrival and the clock is propagated
proc open_clocked_stage {checkpoint} {
  read_libraries {SS FF}
  read_db $::build/$checkpoint
  set_clock_wires

  # The SDC measures the tree while it is read, which builds the timing graph.
  # Build it first, so that the kit's known STA-1122 notes on the FF XOR2 and
  # XNOR2 arcs do not count as warnings of the constraints.
  with_output_to_variable graph_notes { report_worst_slack -max }
  set ::clock_tree_built 1
  read_constraints constraints/pfe_tile/flow.sdc
  set_propagated_clock [all_clocks]
  set_dont_use [concat $::barred_cells *_SL]
}

# Setup at SS with RVT and LVT, then SLVT where they leave a miss
proc repair_setup {} {
  repair_timing -setup
  if {[worst_slack -max] < 0} {
    unset_dont_use *_SL
    set_dont_use $::barred_cells
    repair_timing -setup
    set_dont_use *_SL
  }
}

# Cells by kind and flavour, taps and fill aside. SLVT stays at 25% of the
# cells or less.
proc report_cells {file} {
  set counts [dict create cells 0 flops 0 clock_gates 0 clock_buffers 0 spares 0 R 0 L 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    dict incr counts cells
    dict incr counts [regsub {^.*_ASAP7_75t_} $master {}]
    if {[string match SDFH* $master]} {
      dict incr counts flops
    }
    if {[string match ICG* $master]} {
      dict incr counts clock_gates
    }
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      dict incr counts clock_buffers
    }
    if {[string match spare_* [$inst getName]]} {
      dict incr counts spares
    }
  }
  set cells [dict get $counts cells]
  set channel [open $file w]
  dict for {kind count} $counts {
    puts $channel [format "%-14s %6d %5.1f%%" $kind $count [expr {100.0 * $count / $cells}]]
  }
  close $channel
  set slvt_share [expr {100.0 * [dict get $counts SL] / $cells}]
  puts [format "pfe_tile: %d cells, %d SLVT (%.1f%%)" $cells [dict get $counts SL] $slvt_share]
  if {$slvt_share > 25} {
    error "pfe_tile: SLVT share over 25%"
  }
}

# Slack at both corners, the tree's latency and skew, and the limits
proc report_stage {stage} {
  set reports $::build/reports
  report_checks -path_delay max -corner SS -group_path_count 10 -fields {slew cap fanout} \
    -digits 1 > $reports/${stage}_setup_SS.txt
  report_checks -path_delay min -corner FF -group_path_count 10 -fields {slew cap fanout} \
    -digits 1 > $reports/${stage}_hold_FF.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
  with_output_to_variable clock_report {
    foreach corner {SS FF} {
      report_clock_latency -corner $corner -digits 1
      report_clock_skew -corner $corner -digits 1
      report_clock_skew -hold -corner $corner -digits 1
    }
  }
  set channel [open $reports/${stage}_clock.txt w]
  puts $channel $clock_report
  close $channel
  puts $clock_report
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_cells $reports/${stage}_cells.txt
}

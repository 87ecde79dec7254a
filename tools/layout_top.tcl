# Commands of the place-and-route tool's own that the top's layout stages
# call by these names

# Options that bound the skew of the register trees (ps)
proc tree_skew_options {skew} {
  list -max_skew $skew
}

# Options of every hold repair. The repair keeps slack in hand by default
# at ends that already meet the hold margin, and so pads them too: on the
# global routes of release 1.1 it found 52 ends under the margin and
# inserted 1,285 hold cells, 468 of them on key inputs that had 6.9 ps or
# more over it. With this option only the ends under the margin are padded.
proc hold_repair_options {} {
  list -hold_missed_only
}

# Opens, dead ends and loops in the routed metal; returns their count
proc wiring_faults {} {
  check_wiring
}

# Parasitics of the routed wires for the timer, or for write_spef
proc extract_routed {rules {for_spef 0}} {
  set_extraction_rules_file $rules
  if {$for_spef} {
    extract_parasitics
  } else {
    extract_parasitics -for_timing
  }
}

# Repair on the routed database, each round routed and extracted again
proc repair_routed {setup_margin hold_margin hold_args design_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_args $hold_args \
    -design_args $design_args
}

# Router violations as they stand, into a report; nothing is routed
proc route_violations {report} {
  detailed_route -check_only -output_drc $report
}

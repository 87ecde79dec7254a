# Commands of the place-and-route tool's own that the top's layout stages
# call by these names

# Options that bound the skew of the register trees (ps)
proc tree_skew_options {skew} {
  list -max_skew $skew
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

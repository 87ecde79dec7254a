# Libraries, constraints and stage checks of eumelanin_pfe

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set results $::env(RESULTS_DIR)

proc read_libraries {} {
  global lib_dir
  foreach vt {R L SL} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  }
  foreach lib $::env(ADDITIONAL_LIBS) {
    read_liberty $lib
  }
}

# A constraint that matches nothing leaves its paths untimed, so the stage
# stops on it
proc read_constraints {} {
  with_output_to_variable messages { read_sdc $::env(SDC_FILE) }
  puts -nonewline $messages
  if {[regexp -line {^.*not found.*$} $messages line]} {
    error "$::env(SDC_FILE) names an object that the design lacks: $line"
  }
}

# Every endpoint timed. Until the chains are stitched the scan inputs are
# open, and a stage before the stitch may pass over exactly those.
proc check_endpoints {{open_scan_inputs 0}} {
  with_output_to_variable report { check_setup -unconstrained_endpoints -verbose }
  set untimed {}
  set passed_over 0
  foreach line [split $report "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> endpoint]} continue
    if {$open_scan_inputs && [string match */SI $endpoint]} {
      incr passed_over
    } else {
      lappend untimed $endpoint
    }
  }
  if {$passed_over} {
    puts "open scan inputs passed over until the stitch: $passed_over"
  }
  if {[llength $untimed]} {
    puts "unconstrained endpoints: [lrange $untimed 0 9]"
    error "the constraints leave [llength $untimed] endpoints untimed"
  }
}

proc open_stage {checkpoint} {
  global platform results
  read_libraries
  read_db $results/$checkpoint
  read_constraints
  source $platform/setRC.tcl
}

# An instance's box in um: x_min y_min x_max y_max
proc box_um {inst} {
  set box [$inst getBBox]
  lmap corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $corner }
}

proc macros {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
  }
}

# Macro legality: fixed, inside the core, in an orientation that keeps its
# pins on their tracks, and clear of every other macro
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [macros] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend faults "$name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name reaches outside the core"
    }
    foreach other $boxes {
      lassign $other other_name x_min y_min x_max y_max
      if {[$box xMin] < $x_max && $x_min < [$box xMax] && [$box yMin] < $y_max && $y_min < [$box yMax]} {
        lappend faults "$name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach fault $faults {
    puts "macro fault: $fault"
  }
  if {[llength $faults]} {
    error "[llength $faults] illegal macro placements"
  }
  puts "macros legal: [llength $boxes]"
}

# Every supply pin of every instance on a net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "supply pin on no net: [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are on no net"
  }
}

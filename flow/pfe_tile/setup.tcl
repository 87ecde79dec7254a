# Kit views for the tile's layout sessions

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(TILE_BUILD)

# Liberty of every flavour at the given corners (SS, TT, FF)
proc read_libraries {corners} {
  set lib_dir $::platform/lib/NLDM
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach flavour {RVT LVT SLVT} {
      foreach group {AO OA SIMPLE} {
        read_liberty {*}$scope $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz
      }
      read_liberty {*}$scope $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
      read_liberty {*}$scope $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
  }
}

# Cells that no step may choose: the kit's weakest sizes, which crowd pins,
# flops without a scan twin, latches, and the clock gates beside the LVT one
# that the RTL instantiates. Stages also bar SLVT, and the placement frees it
# only where RVT and LVT leave setup missed.
set barred_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
  ICG*_R ICG*_SL ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Spare cells (um)
# One group stands in each cell of a 3 x 3 grid over the core, and every
# logic cell needs a whole group within 25 um, centre to centre. Groups keep
# 5 um from the left and right edges, which carry the key chain's pins on
# M4, and 8 um from the clock pin, where the tree starts. A group's block
# may move up to 6 um from its centroid to find free rows.
set spare_grid 3
set spare_radius 25.0
set spare_rows 3
set spare_reach 6.0
set spare_edge_keepout 5.0
set spare_clock_keepout 8.0

# A stage's start: both corners, the last checkpoint and the layout
# constraints. Until the tree is built the clock is ideal, with 50 ps of slew
# at the flops as an estimate of the tree's.
proc open_stage {checkpoint} {
  read_libraries {SS FF}
  read_db $::build/$checkpoint
  read_constraints constraints/pfe_tile/flow.sdc
  set_clock_transition 50 [get_clocks clk_core]
  source $::platform/setRC.tcl
  set_dont_use [concat $::barred_cells *_SL]
}

# Stage checks

# A constraint that names nothing leaves its paths untimed, so every warning
# of the reader stops the stage
proc read_constraints {sdc} {
  with_output_to_variable messages { read_sdc $sdc }
  puts -nonewline $messages
  set faults [regexp -all -line {^(\[(WARNING|ERROR) STA-\d+\]|Warning:|Error:)} $messages]
  if {$faults > 0} {
    error "pfe_tile: $faults warnings while reading $sdc"
  }
}

# check_setup lists the pins behind each of its warnings. Pins in exempt (the
# scan inputs before the chains are stitched) are passed over. A warning that
# lists only exempt pins passes, and one that lists no pin at all fails.
# The spare flops' clock pins are passed over too: they are tied low until a
# metal change takes a flop into use.
proc check_constraints {{exempt {}}} {
  with_output_to_variable messages { check_setup -verbose }
  set passed [dict create]
  foreach name $exempt {
    dict set passed $name 1
  }
  set spare_clocks [get_pins -quiet spare_*/CLK]
  foreach pin $spare_clocks {
    dict set passed [get_full_name $pin] 1
  }
  set gaps [dict create]
  set skipped [dict create]
  foreach line [split $messages "\n"] {
    if {[regexp {^Warning: There (is|are) \d+ } $line]} {
      set heading $line
      dict set gaps $heading {}
      dict set skipped $heading 0
    } elseif {[info exists heading] && [regexp {^\s+(\S+)$} $line -> name]} {
      if {[dict exists $passed $name]} {
        dict incr skipped $heading
      } else {
        dict lappend gaps $heading $name
      }
    }
  }
  set faults 0
  dict for {heading names} $gaps {
    if {[llength $names] > 0 || [dict get $skipped $heading] == 0} {
      puts "$heading [lrange $names 0 9]"
      incr faults
    }
  }
  puts "pfe_tile: check_setup found $faults gaps, passed over [llength $exempt] open scan inputs\
    and [llength $spare_clocks] spare clock pins"
  if {$faults > 0} {
    error "pfe_tile: the constraints leave $faults gaps"
  }
}

# Scan inputs that no net reaches yet
proc open_scan_inputs {} {
  set names {}
  foreach pin [get_pins -quiet */SI] {
    if {[get_nets -quiet -of_objects $pin] in {{} NULL}} {
      lappend names [get_full_name $pin]
    }
  }
  return $names
}

# Macros must be fixed, inside the core, on the row and site grid, and apart.
# The tile has none today, so this guards against one added later.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name is not inside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 ||
        ([$box yMin] - [$core yMin]) % $row_height != 0} {
      lappend faults "$name is off the site grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[string compare $name [$other getName]] < 0 &&
          [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  puts "pfe_tile: [llength $macros] macros, [llength $faults] placement faults"
  if {[llength $faults] > 0} {
    error "pfe_tile: [join $faults {; }]"
  }
}

# Every supply pin of a cell on its own net, and both grids in one piece.
# Before legal placement only the grid itself can be judged (-floorplanning).
proc check_supplies {args} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        incr open
      }
    }
  }
  if {$open > 0} {
    error "pfe_tile: $open supply pins are not on VDD or VSS"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}

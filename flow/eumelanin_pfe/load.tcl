# Libraries, constraints and stage checks of eumelanin_pfe

source $::env(PNR_HOOKS)

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set results $::env(RESULTS_DIR)

# The kit's cell views of one corner, as sign-off reads them. The kit holds
# a second, later SIMPLE RVT view at FF, which sign-off does not read.
proc cell_libraries {corner} {
  global lib_dir
  set files {}
  foreach vt {R L SL} {
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $files
}

proc read_libraries {} {
  foreach file [cell_libraries SS] {
    read_liberty $file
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

# Place of each isolation clamp, as {inst x y ...} (dbu): the first free
# row outside its tile's halo, under the tile pin that feeds it
proc clamp_sites {} {
  global tile_halo
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set gap [expr {round($tile_halo * [$block getDbUnitsPerMicron]) + $row_height}]
  set sites {}
  foreach clamp [get_cells u_align.g_clamp*u_clamp] {
    set inst [$block findInst [get_full_name $clamp]]
    set tile_pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $clamp]/A]] -filter "direction == output"]
    set tile [$block findInst [get_full_name [get_cells -of_objects $tile_pin]]]
    set pin_box [[$tile findITerm [get_property $tile_pin lib_pin_name]] getBBox]
    set tile_box [$tile getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] <= [$tile_box yMin]} {
      set y [expr {[$tile_box yMin] - $gap}]
    } else {
      set y [expr {[$tile_box yMax] + $gap - $row_height}]
    }
    lappend sites $inst $x $y
  }
  return $sites
}

# The repair gives a buffer the supply of the domain it drives, so a buffer
# at a switched tile's input lands on VDD_SW, in rows that carry VDD. Every
# cell but the switched tiles goes back to VDD, since an always-on driver
# into a switched tile needs no isolation.
proc keep_cells_on_vdd {} {
  set block [ord::get_db_block]
  set vdd [$block findNet VDD]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm VDD]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "VDD_SW"} continue
    $iterm disconnect
    $iterm connect $vdd
    incr moved
  }
  puts "cells taken from VDD_SW to VDD: $moved"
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

# Clock arrival (ps) at a pin at SS, midway between early and late
proc clock_arrival {pin {clock clk_core}} {
  set scene [lindex [lmap scene [sta::scenes] { $scene name }] 0]
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# The tile's own insertion delay (ps), as its view gives it for the
# sharpest clock edge
proc tile_insertion_delay {} {
  foreach lib $::env(ADDITIONAL_LIBS) {
    if {![string match *pfe_tile* [file tail $lib]]} continue
    set channel [open $lib]
    set text [read $channel]
    close $channel
    if {[regexp {max_clock_tree_path\s*;\s*cell_rise\([^)]*\)\s*\{\s*values\("\s*([-0-9.]+)} $text -> delay]} {
      return $delay
    }
    return 0.0
  }
  error "no pfe_tile view among ADDITIONAL_LIBS"
}

# Insertion delay and skew of clk_core over the top's registers and the
# tiles' registers (tile pin plus the view's insertion delay)
proc report_clock_tree {{file ""}} {
  set tile_delay [tile_insertion_delay]
  set registers {}
  foreach pin [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    lappend registers [clock_arrival $pin]
  }
  set tiles {}
  foreach cell [get_cells -filter "ref_name == pfe_tile"] {
    lappend tiles [clock_arrival [get_pins [get_full_name $cell]/clk_core]]
  }
  set sram [clock_arrival [get_pins -of_objects [get_cells -filter "ref_name == fakeram7_128x64"] -filter "name == clk"]]
  set tile_registers [lmap arrival $tiles { expr {$arrival + $tile_delay} }]
  set all [concat $registers $tile_registers]
  set lines {}
  lappend lines [format "top registers: %d, arrival %.1f to %.1f ps, mean %.1f" [llength $registers] \
    [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]]
  lappend lines [format "tile clock pins: %.1f to %.1f ps, tile insertion delay %.1f ps" \
    [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles] $tile_delay]
  lappend lines [format "SRAM clock pin: %.1f ps" $sram]
  lappend lines [format "insertion delay (both levels): %.1f ps, skew %.1f ps" \
    [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  foreach line $lines {
    puts $line
  }
  if {$file ne ""} {
    set channel [open $file w]
    puts $channel [join $lines "\n"]
    close $channel
  }
}

# Slow and fast corners in one session, for repair after the tree. The
# SRAM has a typical view alone, which serves both.
proc open_stage_corners {checkpoint} {
  global platform results lib_dir
  define_corners SS FF
  foreach corner {SS FF} {
    foreach file [cell_libraries $corner] {
      read_liberty -corner $corner $file
    }
    foreach lib $::env(ADDITIONAL_LIBS) {
      read_liberty -corner $corner [string map [list _SS.lib _$corner.lib] $lib]
    }
  }
  read_db $results/$checkpoint
  set ::clock_tree_built 1
  read_constraints
  source $platform/setRC.tcl
  set_propagated_clock [all_clocks]
}

# Worst setup and hold slack of each corner, and setup TNS (ps)
proc report_corners {{file ""}} {
  set lines {}
  foreach corner {SS FF} {
    lappend lines [format "%s: setup WNS %.1f, hold WNS %.1f" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  with_output_to_variable tns { report_tns -max -digits 1 }
  lappend lines "setup [string trim $tns]"
  foreach line $lines {
    puts $line
  }
  if {$file ne ""} {
    set channel [open $file w]
    puts $channel [join $lines "\n"]
    close $channel
  }
}

# Standard cells by kind, fill and taps aside
proc report_cells {{file ""}} {
  set counts {logic 0 clock 0 hold 0 spare 0 fill 0 tap 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[string match TAPCELL* $master]} {
      dict incr counts tap
    } elseif {[regexp {^(DECAP|FILLER)} $master]} {
      dict incr counts fill
    } elseif {[string match clock_* [$inst getName]] || [string match clkbuf* [$inst getName]]} {
      dict incr counts clock
    } elseif {[string match HB* $master] || [string match hold* [$inst getName]]} {
      dict incr counts hold
    } elseif {[string match spare_* [$inst getName]]} {
      dict incr counts spare
    } else {
      dict incr counts logic
    }
  }
  set line [format "cells: %d (logic and repair %d, clock tree %d, hold %d, spare %d), fill %d, taps %d" \
    [expr {[dict get $counts logic] + [dict get $counts clock] + [dict get $counts hold] + [dict get $counts spare]}] \
    [dict get $counts logic] [dict get $counts clock] [dict get $counts hold] [dict get $counts spare] \
    [dict get $counts fill] [dict get $counts tap]]
  puts $line
  if {$file ne ""} {
    set channel [open $file w]
    puts $channel $line
    close $channel
  }
}

# Hold of the clk_core inputs, padded for the repair steps only.
# The sign-off times each corner in a session of its own, so at FF it counts
# the inputs' hold from the register nearest the FF mean on extracted wires.
# The SDC of a repair session picks one register for both corners, and does
# so when it is read, before any parasitics, so the inputs are repaired
# against the FF pick on the stage's own parasitics as well. Called once the
# parasitics are estimated or extracted.
proc pad_input_hold {} {
  global input_hold_pad
  foreach name {core_clock key_inputs core_inputs} {
    if {![info exists ::$name]} {
      error "the constraints define no $name"
    }
  }
  set ports [concat $::key_inputs $::core_inputs]
  set_input_delay {*}$::core_clock -min [expr {-$input_hold_pad}] $ports
  set fast_reference [nearest_register clk_core FF]
  puts "input hold also counted from [get_full_name $fast_reference], nearest the FF mean"
  set_input_delay -clock clk_core -reference_pin $fast_reference -min [expr {-$input_hold_pad}] -add_delay $ports
}

# Clock pin of the register nearest the clock's mean arrival at one corner,
# measured as the sign-off's SDC procedure measures it in this session
proc nearest_register {clock corner} {
  set pins [dict get [::clock_arrival::sinks $clock] $corner]
  set mean [::clock_arrival::mean $pins]
  set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin }]
  lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2
}

# Slew repair of the test nets alone
# scan_en and test_mode are constant under case analysis, so the timer gives
# their nets no slew, but sign-off holds them to the slew limit too. Their
# case analysis is lifted for one repair of slew with a margin. The repair
# reaches every net near its limit, so all nets but the test ports' buffer
# trees are held for it: on the global routes it had put 97 buffers on data
# wires, and cost the encoder's path to the SRAM 37 ps.
proc repair_test_net_slew {margin} {
  set block [ord::get_db_block]
  set ports {scan_en test_mode}
  set tree {}
  set queue [lmap port $ports { [$block findBTerm $port] getNet }]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $tree [$net getName]]} continue
    dict set tree [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    if {[dict exists $tree [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  puts "test nets: [dict size $tree], held for their slew repair: [llength $held]"
  unset_case_analysis [get_ports $ports]
  repair_design -slew_margin $margin
  set_case_analysis 0 [get_ports $ports]
  foreach net $held {
    $net setDoNotTouch 0
  }
}

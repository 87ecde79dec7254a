# Slew of the top's nets on the global routes, as the repair there finds them
#
# Opens the checkpoint before global routing (STAGE), routes it as the
# global-route stage does and writes one line per signal net with loads to
# SLEW_TABLE: its driver, loads, loads on a block, the half perimeter of its
# pins (um), and the worst slew at a load with that pin's limit (ps, worst
# corner). Nothing is written back.

source flow/eumelanin_pfe/load.tcl
source flow/eumelanin_pfe/settings.tcl
open_stage_corners $::env(STAGE)
pad_input_hold

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_layers
global_route -congestion_report_file $::env(SLEW_TABLE).congestion
estimate_parasitics -global_routing

# Limit and slew of every pin
with_output_to_variable report { report_check_types -max_slew -max_count 1000000 -digits 2 }
set checks {}
foreach line [split $report "\n"] {
  if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin limit slew slack]} {
    dict set checks [string map {\\ {}} $pin] [list $limit $slew]
  }
}
puts "pins with a slew check: [dict size $checks]"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $::env(SLEW_TABLE) w]
puts $channel [join {net driver loads block_loads hpwl slew limit pin} "\t"]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set loads 0
  set block_loads 0
  set worst {-1 "" ""}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[$iterm isOutputSignal]} {
      set driver $name
      continue
    }
    incr loads
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr block_loads
    }
    if {[dict exists $checks $name]} {
      lassign [dict get $checks $name] limit slew
      if {$slew > [lindex $worst 0]} {
        set worst [list $slew $limit $name]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [$bterm getName]
    } else {
      incr loads
    }
  }
  if {$driver eq "" || !$loads} continue
  set hpwl [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  lassign $worst slew limit pin
  if {$slew < 0} {
    set slew ""
  }
  puts $channel [join [list [string map {\\ {}} [$net getName]] $driver $loads $block_loads [format %.1f $hpwl] \
    $slew $limit $pin] "\t"]
}
close $channel

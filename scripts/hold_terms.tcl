# Terms of the hold requirement of the top's paths, by group of hold cells
#
# Reads a top checkpoint (STAGE, after the clock tree and before hold
# repair), times it at SS and FF on placement parasitics with the sign-off
# constraints (no input pad), and for each group of the hold-cell list
# (HOLD_LIST, as scripts/hold_cells.py writes it) reports the worst end and
# the end at the group's median slack, term by term:
#   launch   the launching clock's early arrival at the register (for an
#            input, at the reference register of its budget)
#   offset   the minimum input delay (0 for the sign-off budget)
#   path     the data path from the launch point to the end
#   capture  the capturing clock's late arrival at the end's register
#   crpr     the common-path credit
#   unc      the hold uncertainty
#   lib      the end's library hold time
#   slack    launch + offset + path - (capture - crpr + unc + lib)
# Writes one line per end and corner to HOLD_TERMS (tab-separated).

source flow/eumelanin_pfe/load.tcl
source flow/eumelanin_pfe/settings.tcl
open_stage_corners $::env(STAGE)
set_wire_rc -clock -layers {M6 M7}
estimate_parasitics -placement

# The groups and their ends from the hold-cell list
set ends {}
set channel [open $::env(HOLD_LIST)]
while {[gets $channel line] >= 0} {
  set fields [split $line "\t"]
  set group [lindex $fields 2]
  foreach end [split [lindex $fields 5] ","] {
    set end [string trim $end]
    if {$end eq ""} continue
    if {![dict exists $ends $group] || $end ni [dict get $ends $group]} {
      dict lappend ends $group $end
    }
  }
}
close $channel

# Terms of the worst hold path into one pin (or port) at a corner
proc path_terms {end corner} {
  set object [get_pins -quiet $end]
  if {![llength $object]} {
    set object [get_ports -quiet $end]
  }
  if {![llength $object]} {
    return {}
  }
  with_output_to_variable text {
    report_checks -path_delay min -corner $corner -to $object -format full -digits 2 -fields {}
  }
  set clocks {}
  set terms [dict create offset 0.0 crpr 0.0 unc 0.0 lib 0.0]
  foreach line [split $text "\n"] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      dict set terms start $start
    } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+clock network delay} $line -> delay time]} {
      lappend clocks $time
    } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+\S?\s*input external delay} $line -> delay time]} {
      dict set terms offset $delay
    } elseif {[regexp {^\s*([-0-9.]+)\s+data arrival time} $line -> time]} {
      # the first of the two lines; the summary repeats it negated
      if {![dict exists $terms arrival]} {
        dict set terms arrival $time
      }
    } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+clock reconvergence pessimism} $line -> delay time]} {
      # a credit: the report adds it to the requirement negated
      dict set terms crpr [expr {-$delay}]
    } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+clock uncertainty} $line -> delay time]} {
      dict set terms unc $delay
    } elseif {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+library hold time} $line -> delay time]} {
      dict set terms lib $delay
    } elseif {[regexp {^\s*([-0-9.]+)\s+slack} $line -> slack]} {
      dict set terms slack $slack
    }
  }
  # A pin inside the logic is no end of a check
  if {[string match "*No paths found*" $text]} {
    return {}
  }
  if {[llength $clocks] != 2 || ![dict exists $terms slack] || ![dict exists $terms arrival]} {
    error "cannot read the hold path into $end at $corner:\n$text"
  }
  dict set terms launch [lindex $clocks 0]
  dict set terms capture [lindex $clocks 1]
  dict set terms path [expr {[dict get $terms arrival] - [dict get $terms launch] - [dict get $terms offset]}]
  set sum [expr {[dict get $terms launch] + [dict get $terms offset] + [dict get $terms path] \
    - [dict get $terms capture] + [dict get $terms crpr] - [dict get $terms unc] - [dict get $terms lib]}]
  if {abs($sum - [dict get $terms slack]) > 0.1} {
    error [format "the terms of the path into %s at %s sum to %.2f, the slack is %.2f" $end $corner $sum [dict get $terms slack]]
  }
  return $terms
}

set output [open $::env(HOLD_TERMS) w]
puts $output [join {group which corner start end launch offset path capture crpr unc lib slack} "\t"]
dict for {group pins} $ends {
  # FF slack of every end, to pick the worst and the median
  set ranked {}
  foreach pin $pins {
    set terms [path_terms $pin FF]
    if {![llength $terms]} {
      puts "no hold check ends at $pin"
      continue
    }
    lappend ranked [list [dict get $terms slack] $pin]
  }
  if {![llength $ranked]} {
    puts "$group: no end is a check's end"
    continue
  }
  set ranked [lsort -real -index 0 $ranked]
  set picks [list worst [lindex $ranked 0 1] median [lindex $ranked [expr {[llength $ranked] / 2}] 1]]
  puts [format "%s: %d ends, FF slack %.1f to %.1f ps" $group [llength $ranked] [lindex $ranked 0 0] [lindex $ranked end 0]]
  foreach {which pin} $picks {
    foreach corner {FF SS} {
      set terms [path_terms $pin $corner]
      set row [list $group $which $corner [dict get $terms start] $pin]
      foreach key {launch offset path capture crpr unc lib slack} {
        lappend row [format %.1f [dict get $terms $key]]
      }
      puts $output [join $row "\t"]
    }
  }
}
close $output

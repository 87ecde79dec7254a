# Chip-level timing of the top's Liberty view at one corner (CHIP_READ_CORNER)

set platform $::env(PLATFORM_DIR)
set corner $::env(CHIP_READ_CORNER)
set out $::env(CHIP_READ_OUT)
file mkdir $out

# Libraries of one corner: the kit's buffers for the port drivers, then the
# view. A second corner in the session would mix the corners of the view's
# clock arcs.
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
read_liberty $::env(CHIP_READ_LIB)
read_verilog $::env(CHIP_READ_NETLIST)
link_design chip_top

source $::env(CHIP_READ_ARRIVALS)
foreach {name clock side} {core_late clk_core late core_early clk_core early pm_late clk_pm late pm_early clk_pm early} {
  set $name [dict get $arrival $corner $clock $side]
}
puts [format "clock arrivals at %s (ps): clk_core %.1f late, %.1f early; clk_pm %.1f late, %.1f early" \
  $corner $core_late $core_early $pm_late $pm_early]
read_sdc $::env(CHIP_READ_SDC)

# Every endpoint timed
with_output_to_variable report { check_setup -unconstrained_endpoints -verbose }
puts $report
set untimed {}
foreach line [split $report "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> endpoint]} {
    lappend untimed $endpoint
  }
}
if {[llength $untimed]} {
  puts "FAIL timing at $corner: [llength $untimed] unconstrained endpoints ([join [lrange $untimed 0 5] {, }])"
} else {
  puts "PASS timing at $corner: every endpoint constrained"
}

# Worst setup and hold path of each port, from an input or to an output
set table [open $out/timing_$corner.tsv w]
puts $table "corner\tcheck\tport\tslack_ps\tstartpoint\tendpoint"
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
  if {$port in {clk_core clk_pm}} continue
  set direction [get_property [get_ports $port] direction]
  foreach {check delay} {setup max hold min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1]
    } else {
      set ends [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 1]
    }
    if {![llength $ends]} {
      puts $table "$corner\t$check\t$port\tnone\t\t"
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    puts $table [format "%s\t%s\t%s\t%.3f\t%s\t%s" $corner $check $port $slack \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}
close $table

report_checks -path_delay max -group_path_count 3 -fields {slew capacitance} -digits 1 > $out/setup_$corner.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance} -digits 1 > $out/hold_$corner.rpt

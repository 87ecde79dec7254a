# Equivalence of a pfe_tile netlist with the RTL, in functional mode:
#   tclsh tools/equiv_tile.tcl WORK_DIR NETLIST STAGES RTL..

lassign $argv work netlist stages
set rtl_files [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder (file normalize resolves the links above the last
# name) with its inputs one folder below
file mkdir $work
set work [file normalize $work]
file delete -force $work/in
file mkdir $work/in

# Slow-corner Liberty of every flavour, unpacked
set libs {}
foreach flavour {RVT LVT SLVT} {
  foreach name [list AO_${flavour}_SS_nldm_211120.lib.gz OA_${flavour}_SS_nldm_211120.lib.gz \
                  SIMPLE_${flavour}_SS_nldm_211120.lib.gz INVBUF_${flavour}_SS_nldm_220122.lib.gz \
                  SEQ_${flavour}_SS_nldm_220123.lib] {
    set target in/[file rootname [file tail $name]]
    if {[file extension $name] eq ".gz"} {
      exec gzip -dc $lib_dir/asap7sc7p5t_$name > $work/$target
    } else {
      set target in/$name
      file copy $lib_dir/asap7sc7p5t_$name $work/$target
    }
    lappend libs $target
  }
}

# Reference from the RTL. The scan outputs are tied low there and stitched in
# the layout, so they leave both designs.
set lib_words {}
foreach lib $libs {
  lappend lib_words --lib $work/$lib
}
exec gatesyn ref --top pfe_tile {*}$lib_words --remove-port scan_out \
  --findings $work/in/ref.findings -o $work/in/ref.v {*}$rtl_files >@ stdout 2>@ stderr

set text [read [set channel [open $netlist]]]
close $channel
regsub {,\s*scan_out\s*\)} $text ")" text
regsub {\(\s*scan_out\s*,} $text "(" text
regsub {\n(\s*)scan_out,} $text "" text
regsub {output\s+\[3:0\]\s+scan_out;} $text {wire [3:0] scan_out;} text
set channel [open $work/in/net.v w]
puts -nonewline $channel $text
close $channel

file copy $stages $work/in/stages

# scan_en is held at 0: shift is the scan chains' own test
set job [open $work/job.yaml w]
puts $job "input_paths:
  - \['in/ref.v', 'in/ref.v.boxes'\]
  - \['in/net.v', 'in/ref.v.boxes'\]
verilog_design1_top: 'pfe_tile'
verilog_design2_top: 'pfe_tile'
liberty_files: \[[join [lmap lib $libs { string cat ' $lib ' }] {, }]\]
mode: replace
golden_x: free
coarse_cells: true
clock: \['clk_core'\]
constants: {scan_en: 0}
hints: \['in/stages'\]
threads: $threads
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'"
close $job

cd $work
if {[catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]} {
  puts stderr "equivalence: not proved ($message)"
  exit 1
}
puts "equivalence: proved"

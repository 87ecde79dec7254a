# Synthesis of eumelanin_pfe at SS: gatesyn tools/synth_top.tcl OUT_DIR TILE_LIB RTL..
# pfe_tile and the SRAM stay macros, known by their Liberty alone.

lassign $argv out_dir tile_lib
set rtl_files [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count $::env(THREADS)

# Kit cells first, since the first Liberty sets the units (ps, fF), then the
# tile, and the SRAM (ns, pF) last
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz]
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $tile_lib
read_liberty $lib_dir/fakeram7_128x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram7_128x64.lef

# RVT logic. LVT is left to the clock gates of the RTL, and flops are held to
# DFFHQN, whose scan twin SDFH the layout swaps in.
set_dont_use {*_ASAP7_75t_L *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*_R}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers stay as written, so the sign-off RTL check can pair them by name,
# and each keeps its polarity for the equivalence proof
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Port budgets count from the registers' mean clock arrival, so the tree's
# latency is not charged at the ports
set_layout_estimate -figures {latency 0}

read_rtl -top eumelanin_pfe {*}$rtl_files
read_sdc -read_dir /opt/signoff constraints/eumelanin_pfe/func.sdc

synthesize

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/eumelanin_pfe.v

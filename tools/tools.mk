# Tool commands of the flow

# Synthesis: $(SYNTH) $(SYNTH_TILE_SCRIPT) OUT_DIR SDC RTL..
SYNTH := gatesyn
SYNTH_TILE_SCRIPT := tools/synth_tile.tcl

# Place and route: one session a stage, on OpenROAD Tcl
PNR := laypnr -no_init -no_splash -threads $(THREADS) -exit

# Equivalence of a netlist with the RTL: $(EQUIV_TILE) WORK_DIR NETLIST STAGES RTL..
EQUIV_TILE_SCRIPT := tools/equiv_tile.tcl
EQUIV_TILE := tclsh $(EQUIV_TILE_SCRIPT)

# Synthesis of the top: $(SYNTH) $(SYNTH_TOP_SCRIPT) OUT_DIR TILE_LIB RTL..
SYNTH_TOP_SCRIPT := tools/synth_top.tcl

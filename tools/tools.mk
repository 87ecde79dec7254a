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

# Commands of the place-and-route tool's own, for the top's layout stages
PNR_TOP_HOOKS := tools/layout_top.tcl

# Simulation: $(SIM) [$(SIM_GATES)|$(SIM_CELLS)] FILES.. $(SIM_TOP) TOP $(SIM_SEED) N [$(SIM_RANDOM_START)] +PLUSARGS
SIM := poppy sim --timescale 1ns/1ps --threads 4
SIM_TOP := --top
SIM_SEED := --seed
SIM_GATES := -nospecify
SIM_CELLS := -nospecify -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
SIM_RANDOM_START = --two-state=random:$(BENCH_SEED) --two-state-module $(BENCH_DUT)

# Commands of the place-and-route tool's own, for a metal change's stage
PNR_ECO_HOOKS := tools/layout_eco.tcl

# Testbench runs in the simulator, one log a run under build/bench

BENCH_DIR := $(BUILD)/bench
BENCH_TOP := pfe_tb
BENCH_DUT := eumelanin_pfe
BENCH_SEED ?= 1

# Runs that start the design from a random state, as the sign-off does with
# the Verilator plusargs of these runs
BENCH_RANDOM_START := both_resets reset_access handshake_cycles

# Sources and runs as design.json lists them for the sign-off
BENCH_JSON = python3 -c 'import json, sys; print(" ".join(eval(sys.argv[1], {}, json.load(open("design.json")))))'
BENCH_RTL := $(shell $(BENCH_JSON) 'files')
BENCH_SOURCES := $(shell $(BENCH_JSON) 'bench["files"]')
BENCH_RUNS := $(shell $(BENCH_JSON) '[entry.split()[0].removeprefix("+test=") for entry in bench["plusargs"]]')
BENCH_MODELS := sim/fakeram7_128x64.sv sim/ICGx1_ASAP7_75t_L.sv

# The tile's own bench, one run a tile number, as the tile's sign-off runs it
TILE_BENCH_TOP := pfe_tile_tb
TILE_BENCH_RTL := $(RTL_TILE)
TILE_BENCH_SOURCES := model/pfe_model_pkg.sv tb/pfe_stimulus_pkg.sv tb/pfe_tile_tb.sv
TILE_BENCH_IDS := 2 5

.PHONY: bench
bench: $(addprefix bench-,$(BENCH_RUNS)) $(addprefix bench-tile-,$(TILE_BENCH_IDS))
	@echo "bench: $(words $(BENCH_RUNS) $(TILE_BENCH_IDS)) runs passed"

# A run passes when its last line is BENCH PASS
define bench_verdict
@if [ "$$(tail -n 1 $(1))" = "BENCH PASS" ]; then \
  echo "bench $(2): passed"; \
else \
  echo "bench $(2): FAILED, see $(1)"; exit 1; \
fi
endef

.PHONY: $(addprefix bench-,$(BENCH_RUNS))
$(addprefix bench-,$(BENCH_RUNS)): bench-%:
	@test -n "$(SIM)" || { echo "bench: no simulator, SIM is empty"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	@$(SIM) $(SIM_CELLS) $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_MODELS) $(SIM_TOP) $(BENCH_TOP) $(SIM_SEED) $(BENCH_SEED) \
	  $(if $(filter $*,$(BENCH_RANDOM_START)),$(SIM_RANDOM_START)) +test=$* > $(BENCH_DIR)/$*.log 2>&1 || true
	$(call bench_verdict,$(BENCH_DIR)/$*.log,$*)

.PHONY: $(addprefix bench-tile-,$(TILE_BENCH_IDS))
$(addprefix bench-tile-,$(TILE_BENCH_IDS)): bench-tile-%:
	@test -n "$(SIM)" || { echo "bench: no simulator, SIM is empty"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	@$(SIM) $(SIM_CELLS) $(TILE_BENCH_RTL) $(TILE_BENCH_SOURCES) sim/ICGx1_ASAP7_75t_L.sv $(SIM_TOP) $(TILE_BENCH_TOP) \
	  $(SIM_SEED) $(BENCH_SEED) +seed=$* +tile_id=$* > $(BENCH_DIR)/tile$*.log 2>&1 || true
	$(call bench_verdict,$(BENCH_DIR)/tile$*.log,tile$*)

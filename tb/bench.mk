# Testbench runs in the simulator, one log a run under build/bench

BENCH_DIR := $(BUILD)/bench
BENCH_TOP := pfe_tb
BENCH_DUT := eumelanin_pfe
BENCH_SEED ?= 1

# Runs that start the design from a random state, as the sign-off does with
# the Verilator plusargs of these runs
BENCH_RANDOM_START := both_resets

# Sources and runs as design.json lists them for the sign-off
BENCH_JSON = python3 -c 'import json, sys; print(" ".join(eval(sys.argv[1], {}, json.load(open("design.json")))))'
BENCH_RTL := $(shell $(BENCH_JSON) 'files')
BENCH_SOURCES := $(shell $(BENCH_JSON) 'bench["files"]')
BENCH_RUNS := $(shell $(BENCH_JSON) '[entry.split()[0].removeprefix("+test=") for entry in bench["plusargs"]]')
BENCH_MODELS := sim/fakeram7_128x64.sv sim/ICGx1_ASAP7_75t_L.sv

.PHONY: bench
bench: $(addprefix bench-,$(BENCH_RUNS))
	@echo "bench: $(words $(BENCH_RUNS)) runs passed"

# A run passes when its last line is BENCH PASS
.PHONY: $(addprefix bench-,$(BENCH_RUNS))
$(addprefix bench-,$(BENCH_RUNS)): bench-%:
	@test -n "$(SIM)" || { echo "bench: no simulator, SIM is empty"; exit 1; }
	@mkdir -p $(BENCH_DIR)
	@$(SIM) $(SIM_CELLS) $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_MODELS) $(SIM_TOP) $(BENCH_TOP) $(SIM_SEED) $(BENCH_SEED) \
	  $(if $(filter $*,$(BENCH_RANDOM_START)),$(SIM_RANDOM_START)) +test=$* > $(BENCH_DIR)/$*.log 2>&1 || true
	@if [ "$$(tail -n 1 $(BENCH_DIR)/$*.log)" = "BENCH PASS" ]; then \
	  echo "bench $*: passed"; \
	else \
	  echo "bench $*: FAILED, see $(BENCH_DIR)/$*.log"; exit 1; \
	fi

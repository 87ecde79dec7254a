# ECO 1 testbench runs in the simulator, on the patched copy, one log a run

ECO1_DESIGN := designs/eumelanin_pfe_eco1.json
ECO1_BENCH_DIR := $(ECO1)/bench
ECO1_BENCH_MODELS := sim/fakeram7_128x64.sv sim/ICGx1_ASAP7_75t_L.sv

# Sources and runs as the ECO's design file lists them for the sign-off
ECO1_JSON = python3 -c 'import json, sys; print(" ".join(eval(sys.argv[1], {}, json.load(open("$(ECO1_DESIGN)")))))'
ECO1_BENCH_RTL := $(shell $(ECO1_JSON) 'files')
ECO1_BENCH_SOURCES := $(shell $(ECO1_JSON) 'bench["files"]')
ECO1_BENCH_RUNS := $(shell $(ECO1_JSON) '[entry.split()[0].removeprefix("+test=") for entry in bench["plusargs"]]')

ifneq ($(words $(ECO1_BENCH_RUNS)),$(words $(sort $(ECO1_BENCH_RUNS))))
$(error eco1: two plusargs entries of $(ECO1_DESIGN) run the same test)
endif

# The plusargs of a run after its +test= word. Verilator's random start
# (+verilator+rand+reset+N) becomes the simulator's own.
ECO1_BENCH_ARGS = $(shell $(ECO1_JSON) '[word for entry in bench["plusargs"] if entry.split()[0] == "+test=$(1)" for word in entry.split()[1:]]')
ECO1_BENCH_OPTIONS = $(if $(filter +verilator+rand+reset+%,$(call ECO1_BENCH_ARGS,$(1))),$(SIM_RANDOM_START)) \
  $(filter-out +verilator+%,$(call ECO1_BENCH_ARGS,$(1))) +test=$(1)

.PHONY: eco1-bench
eco1-bench: $(addprefix eco1-bench-,$(ECO1_BENCH_RUNS))
	@echo "eco1-bench: $(words $(ECO1_BENCH_RUNS)) runs passed"

.PHONY: $(addprefix eco1-bench-,$(ECO1_BENCH_RUNS))
$(addprefix eco1-bench-,$(ECO1_BENCH_RUNS)): eco1-bench-%: $(ECO1_SRC)/applied
	@test -n "$(SIM)" || { echo "eco1-bench: no simulator, SIM is empty"; exit 1; }
	@mkdir -p $(ECO1_BENCH_DIR)
	@$(SIM) $(SIM_CELLS) $(ECO1_BENCH_RTL) $(ECO1_BENCH_SOURCES) $(ECO1_BENCH_MODELS) $(SIM_TOP) $(BENCH_TOP) \
	  $(SIM_SEED) $(BENCH_SEED) $(call ECO1_BENCH_OPTIONS,$*) > $(ECO1_BENCH_DIR)/$*.log 2>&1 || true
	$(call bench_verdict,$(ECO1_BENCH_DIR)/$*.log,eco1 $*)

# The patched bench on release 1.3's action table, which returns bits [23:16]
# as stored. Every run must fail on a result's match field, or the bench
# does not see the change.
ECO1_BAD := $(ECO1)/bad
ECO1_BAD_SRC := $(ECO1_BAD)/src

$(ECO1_BAD_SRC)/applied: $(ECO1_SRC)/applied rtl/pfe_action_table.sv
	@rm -rf $(ECO1_BAD_SRC) && mkdir -p $(ECO1_BAD)
	@cp -r $(ECO1_SRC) $(ECO1_BAD_SRC)
	@cp rtl/pfe_action_table.sv $(ECO1_BAD_SRC)/rtl/
	@touch $@

.PHONY: eco1-bench-bad
eco1-bench-bad: $(addprefix eco1-bench-bad-,$(ECO1_BENCH_RUNS))
	@echo "eco1-bench-bad: $(words $(ECO1_BENCH_RUNS)) runs failed on the unpatched action table, as they must"

.PHONY: $(addprefix eco1-bench-bad-,$(ECO1_BENCH_RUNS))
$(addprefix eco1-bench-bad-,$(ECO1_BENCH_RUNS)): eco1-bench-bad-%: $(ECO1_BAD_SRC)/applied
	@test -n "$(SIM)" || { echo "eco1-bench-bad: no simulator, SIM is empty"; exit 1; }
	@mkdir -p $(ECO1_BAD)/bench
	@$(SIM) $(SIM_CELLS) $(subst $(ECO1_SRC)/,$(ECO1_BAD_SRC)/,$(ECO1_BENCH_RTL) $(ECO1_BENCH_SOURCES)) \
	  $(ECO1_BENCH_MODELS) $(SIM_TOP) $(BENCH_TOP) $(SIM_SEED) $(BENCH_SEED) $(call ECO1_BENCH_OPTIONS,$*) \
	  > $(ECO1_BAD)/bench/$*.log 2>&1 || true
	@log=$(ECO1_BAD)/bench/$*.log; \
	if [ "$$(tail -n 1 $$log)" = "BENCH FAIL" ] && grep -q "match field" $$log; then \
	  echo "eco1-bench-bad $*: failed as it must: $$(grep -m 1 'match field' $$log)"; \
	else \
	  echo "eco1-bench-bad $*: did not fail on the match field, see $$log"; exit 1; \
	fi

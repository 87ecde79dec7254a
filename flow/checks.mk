# Post-layout checks of both levels: scan shift, flat timing, clock tree,
# SLVT share, four-state runs (isolation, reset from an unknown state, a
# power cycle, writes to switched-off tiles), power intent on the routed top,
# static drop over both levels and the spare cells

CHECKS ?= $(BUILD)/checks
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELLS = $(sort $(wildcard $(CELL_MODELS)/asap7sc7p5t_*.v))
SRAM_MODEL = $(CHECK_SRC)/tb/pfe_sram_fault_pkg.sv sim/fakeram7_128x64.sv
CHECK_SEED ?= 1

# Netlists, layouts and parasitics under check: the routed files once both
# levels have them, else the placed ones, whose timing then rests on
# placement estimates. Each can be set on the command line. The word CORNER
# in a SPEF path stands for SS or FF.
ifeq ($(words $(wildcard $(TILE_FINAL).v $(TOP_FINAL)/eumelanin_pfe_logic.v)),2)
CHECK_TILE_NETLIST ?= $(TILE_FINAL).v
CHECK_TOP_NETLIST ?= $(TOP_FINAL)/eumelanin_pfe_logic.v
CHECK_TILE_SPEF ?= $(TILE_FINAL)_CORNER.spef
CHECK_TOP_SPEF ?= $(TOP_FINAL)/eumelanin_pfe_CORNER.spef
else
CHECK_TILE_NETLIST ?= $(TILE_PLACED).v
CHECK_TOP_NETLIST ?= $(TOP)/3_4_place.v
CHECK_TILE_SPEF ?=
CHECK_TOP_SPEF ?=
endif
CHECK_TILE_DEF ?= $(TILE_PLACED).def
CHECK_TOP_DEF ?= $(TOP)/3_4_place.def
CHECK_TOP_ROUTED_DEF ?= $(TOP_FINAL)/eumelanin_pfe.def
CHECK_TILE_ROUTED_DEF ?= $(TILE_FINAL).def
CHECK_SDC_DIR ?= constraints/eumelanin_pfe

# Model and testbench sources of the four-state and scan runs; a functional
# ECO points this at its patched copy
CHECK_SRC ?= .

.PHONY: checks check-scan check-scan-tile check-scan-top check-timing check-tree check-slvt check-iso check-reset
.PHONY: check-power-cycle check-off-writes
.PHONY: check-power-intent check-ir-budget
.PHONY: check-parasitics
.PHONY: check-spares check-spares-placed check-spares-bad spare-power

checks: check-scan check-timing check-tree check-slvt check-iso check-reset check-power-cycle check-off-writes \
  check-power-intent check-ir-budget check-spares

# A simulation passes when it exits 0 and its log ends in the given line.
# A non-zero exit is appended to the log, so it can never end in that line.
define log_ends_in
	@if [ "$$(tail -n 1 $(1))" = "$(2)" ]; then echo "$(3): passed"; \
	else tail -n 15 $(1); echo "$(3): FAILED, see $(1)"; exit 1; fi
endef

# Files derived from the netlists and layouts are made afresh by each check
# that reads them, right before it runs, because the layout may rewrite the
# netlists between two checks. No check depends on a flow target, so a check
# never starts a layout stage.

# Simulation models of the netlists' LVT and SLVT cells, into file $(1)
cell_models = python3 scripts/cell_models.py --models $(CELL_MODELS) --out $(1) --other sim/fakeram7_128x64.sv \
  -- $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)

# Scan shift through every chain
SCAN := $(CHECKS)/scan

check-scan: check-scan-tile check-scan-top

check-scan-tile:
	@mkdir -p $(SCAN)
	$(call cell_models,$(SCAN)/tile_cells.v)
	@set -o pipefail; python3 scripts/scan_chains.py --top pfe_tile --models $(CELL_MODELS) --plusargs $(SCAN)/tile.lengths \
	  $(CHECK_TILE_NETLIST) | tee $(SCAN)/tile_chains.log
	$(SIM) $(SIM_GATES) $(KIT_CELLS) $(SCAN)/tile_cells.v $(CHECK_TILE_NETLIST) $(CHECK_SRC)/tb/scan/scan_shift_pkg.sv \
	  $(CHECK_SRC)/tb/scan/tile_scan_tb.sv $(SIM_TOP) tile_scan_tb $(SIM_SEED) $(CHECK_SEED) $$(cat $(SCAN)/tile.lengths) \
	  > $(SCAN)/tile.log 2>&1 || echo "simulator exit $$?" >> $(SCAN)/tile.log
	$(call log_ends_in,$(SCAN)/tile.log,SCAN PASS,scan shift of pfe_tile)

check-scan-top:
	@mkdir -p $(SCAN)
	$(call cell_models,$(SCAN)/top_cells.v)
	@set -o pipefail; python3 scripts/scan_chains.py --top eumelanin_pfe --models $(CELL_MODELS) --plusargs $(SCAN)/top.lengths \
	  $(if $(CHECK_SPARES_USED),--used $(CHECK_SPARES_USED)) $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) | tee $(SCAN)/top_chains.log
	$(SIM) $(SIM_GATES) $(KIT_CELLS) $(SCAN)/top_cells.v $(SRAM_MODEL) $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) \
	  $(CHECK_SRC)/tb/scan/scan_shift_pkg.sv $(CHECK_SRC)/tb/scan/top_scan_tb.sv $(SIM_TOP) top_scan_tb $(SIM_SEED) $(CHECK_SEED) \
	  $$(cat $(SCAN)/top.lengths) > $(SCAN)/top.log 2>&1 || echo "simulator exit $$?" >> $(SCAN)/top.log
	$(call log_ends_in,$(SCAN)/top.log,SCAN PASS,scan shift of eumelanin_pfe)

# Parasitics: the routed SPEF files, or else estimates from the placed DEF
TIMING := $(CHECKS)/timing
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef
PLATFORM_SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib

ifeq ($(CHECK_TOP_SPEF),)
TILE_SPEF_USED := $(TIMING)/pfe_tile_estimate.spef
TOP_SPEF_USED := $(TIMING)/eumelanin_pfe_estimate.spef
PARASITICS := placement estimates, no routing yet
TREE_BUILT := 0
else
TILE_SPEF_USED := $(CHECK_TILE_SPEF)
TOP_SPEF_USED := $(CHECK_TOP_SPEF)
PARASITICS := extracted ($(CHECK_TOP_SPEF), $(CHECK_TILE_SPEF))
TREE_BUILT := 1
endif

ESTIMATE = openroad -no_init -no_splash -threads 2 -exit scripts/estimate_spef.tcl

check-parasitics:
	@mkdir -p $(TIMING)
ifeq ($(CHECK_TOP_SPEF),)
	DEF=$(CHECK_TILE_DEF) SPEF=$(TILE_SPEF_USED) EXTRA_LEFS= EXTRA_LIBS= \
	  $(ESTIMATE) > $(TIMING)/estimate_pfe_tile.log 2>&1 || { tail -20 $(TIMING)/estimate_pfe_tile.log; exit 1; }
	DEF=$(CHECK_TOP_DEF) SPEF=$(TOP_SPEF_USED) EXTRA_LEFS="$(TOP_TILE_LEF) $(PLATFORM_LEF)" \
	  EXTRA_LIBS="$(TOP_TILE_LIB) $(PLATFORM_SRAM_LIB)" \
	  $(ESTIMATE) > $(TIMING)/estimate_eumelanin_pfe.log 2>&1 || { tail -20 $(TIMING)/estimate_eumelanin_pfe.log; exit 1; }
endif

# Flat timing: each mode at each corner in a session of its own, in parallel
# under make -j2. A session that cannot finish leaves no result line, which
# fails the check.
TIMING_MODES := func func_swoff shift
TIMING_CORNERS := SS FF
TIMING_RUNS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(mode).$(corner)))
sta_env = TILE_NETLIST=$(CHECK_TILE_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
  TILE_SPEF=$(subst CORNER,$(1),$(TILE_SPEF_USED)) TOP_SPEF=$(subst CORNER,$(1),$(TOP_SPEF_USED)) \
  PARASITICS="$(subst CORNER,$(1),$(PARASITICS))" TREE_BUILT=$(TREE_BUILT) SDC_DIR=$(CHECK_SDC_DIR) \
  FIELD_REGISTERS="$(CHECK_FIELD_REGISTERS)"
STA := sta -no_init -no_splash -threads 1 -exit

.PHONY: $(addprefix check-timing-,$(TIMING_RUNS))

$(addprefix check-timing-,$(TIMING_RUNS)): check-timing-%: check-parasitics
	@mkdir -p $(TIMING)
	@$(call sta_env,$(subst .,,$(suffix $*))) MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)) \
	  $(STA) scripts/flat_timing.tcl > $(TIMING)/$*.log 2>&1 || true

check-timing: $(addprefix check-timing-,$(TIMING_RUNS))
	@echo "flat timing on $(PARASITICS)"
	@grep -h -E '^(pass|FAIL) ' $(foreach run,$(TIMING_RUNS),$(TIMING)/$(run).log) || true
	@test $$(grep -l '^pass ' $(foreach run,$(TIMING_RUNS),$(TIMING)/$(run).log) | wc -l) -eq $(words $(TIMING_RUNS)) \
	  || { echo "flat timing: FAILED, see $(TIMING)"; exit 1; }
	@echo "flat timing: passed"

# Clock tree of clk_core over both levels, one corner a session
TREE_CORNERS := SS FF

.PHONY: $(addprefix check-tree-,$(TREE_CORNERS))

$(addprefix check-tree-,$(TREE_CORNERS)): check-tree-%: check-parasitics
	@mkdir -p $(CHECKS)/tree
	@$(call sta_env,$*) CORNER=$* $(STA) scripts/clock_tree.tcl > $(CHECKS)/tree/$*.log 2>&1 || true

check-tree: $(addprefix check-tree-,$(TREE_CORNERS))
	@grep -h -E '^(parasitics|clock tree cells|registers|shortest|longest|pass|FAIL)' \
	  $(foreach corner,$(TREE_CORNERS),$(CHECKS)/tree/$(corner).log) || true
	@for corner in $(TREE_CORNERS); do tail -n 1 $(CHECKS)/tree/$$corner.log | grep -q '^pass ' \
	  || { echo "clock tree at $$corner: FAILED, see $(CHECKS)/tree/$$corner.log"; exit 1; }; done
	@echo "clock tree: passed"

# SLVT share of each level
check-slvt:
	python3 scripts/vt_share.py pfe_tile=$(CHECK_TILE_NETLIST) eumelanin_pfe=$(CHECK_TOP_NETLIST)

# Isolation of tiles 4 to 7, and reset from an unknown state, on the top
# netlist with the tile netlists inside
ISO := $(CHECKS)/iso
ISO_SOURCES = $(KIT_CELLS) $(SRAM_MODEL) $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) \
  $(CHECK_SRC)/model/pfe_model_pkg.sv $(CHECK_SRC)/tb/pfe_stimulus_pkg.sv $(CHECK_SRC)/tb/iso/iso_tb.sv

check-iso check-reset: check-%:
	@mkdir -p $(ISO)
	$(call cell_models,$(ISO)/$*_cells.v)
	python3 scripts/flop_list.py --scope iso_tb.dut --out $(ISO)/$*_flops.sv $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)
	$(SIM) $(SIM_GATES) $(ISO)/$*_flops.sv $(ISO)/$*_cells.v $(ISO_SOURCES) $(SIM_TOP) iso_tb $(SIM_SEED) $(CHECK_SEED) \
	  +test=$(if $(filter iso,$*),isolation,reset) > $(ISO)/$*.log 2>&1 || echo "simulator exit $$?" >> $(ISO)/$*.log
	$(call log_ends_in,$(ISO)/$*.log,$(if $(filter iso,$*),isolation,reset): PASS,four-state $(if $(filter iso,$*),isolation,reset))

# Power cycle of tiles 4 to 7 under back-to-back lookups, and writes to them
# while they are off. Both take the supply away from tiles 4 to 7 for part of
# the run, through the forces that scripts/switched_tiles.py writes.
check-power-cycle check-off-writes: check-%:
	@mkdir -p $(ISO)
	$(call cell_models,$(ISO)/$*_cells.v)
	python3 scripts/flop_list.py --scope iso_tb.dut --out $(ISO)/$*_flops.sv $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)
	python3 scripts/switched_tiles.py --scope iso_tb.dut --out $(ISO)/$*_switched.sv $(CHECK_TILE_NETLIST)
	$(SIM) $(SIM_GATES) $(ISO)/$*_switched.sv $(ISO)/$*_flops.sv $(ISO)/$*_cells.v $(ISO_SOURCES) $(SIM_TOP) iso_tb \
	  $(SIM_SEED) $(CHECK_SEED) +test=$(subst -,_,$*) > $(ISO)/$*.log 2>&1 || echo "simulator exit $$?" >> $(ISO)/$*.log
	$(call log_ends_in,$(ISO)/$*.log,$(subst -,_,$*): PASS,four-state $(subst -, ,$*))

# Loads of the switched tiles' outputs on the routed top, after hold repair.
# make check-floorplan runs the same rule on the placed top.
check-power-intent:
	@mkdir -p $(CHECKS)/power_intent
	@ONLY=power_intent LEVEL=eumelanin_pfe DEF=$(CHECK_TOP_ROUTED_DEF) TILE_LEF=$(TOP_TILE_LEF) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl > $(CHECKS)/power_intent/top.log 2>&1 \
	  || echo "openroad exit $$?" >> $(CHECKS)/power_intent/top.log
	@grep -E '^(pass|FAIL) ' $(CHECKS)/power_intent/top.log || true
	$(call log_ends_in,$(CHECKS)/power_intent/top.log,eumelanin_pfe: every power intent target met,power intent on $(CHECK_TOP_ROUTED_DEF))

# Static drop of each rail, the top's and the tile's added, from the runs of
# make signoff. These are the sign-off's own default folders, which do not
# follow BUILD.
CHECK_TOP_SIGNOFF ?= build/signoff/eumelanin_pfe
CHECK_TILE_SIGNOFF ?= build/signoff/pfe_tile

check-ir-budget:
	python3 scripts/ir_budget.py $(CHECK_TOP_SIGNOFF) $(CHECK_TILE_SIGNOFF)

# Hold cells of the routed top by the path they sit on, and the flat hold
# slack of the clk_core inputs at FF, which the layout's input pad serves.
# A report for the layout's owners, not one of the checks.
HOLD := $(CHECKS)/hold
INPUT_HOLD_RUNS := func.FF shift.FF

.PHONY: hold-cells $(addprefix input-hold-,$(INPUT_HOLD_RUNS))

$(addprefix input-hold-,$(INPUT_HOLD_RUNS)): input-hold-%: check-parasitics
	@mkdir -p $(HOLD)
	@$(call sta_env,$(subst .,,$(suffix $*))) MODE=$(basename $*) CORNER=$(subst .,,$(suffix $*)) \
	  $(STA) scripts/input_hold.tcl > $(HOLD)/$*.log 2>&1 || true

# Terms of the hold requirement of each group's worst and median end, on
# the top after the clock tree and before hold repair, from the groups of
# the hold-cell list. A report, like hold-cells.
.PHONY: hold-terms
hold-terms: $(HOLD)/hold_cells.tsv
	$(TOP_ENV) STAGE=4_1_cts.odb HOLD_LIST=$(HOLD)/hold_cells.tsv HOLD_TERMS=$(HOLD)/hold_terms.tsv \
	  $(PNR) scripts/hold_terms.tcl > $(HOLD)/hold_terms.log 2>&1 || { tail -20 $(HOLD)/hold_terms.log; exit 1; }
	@column -t -s "$$(printf '\t')" $(HOLD)/hold_terms.tsv

$(HOLD)/hold_cells.tsv:
	$(MAKE) hold-cells

hold-cells: $(addprefix input-hold-,$(INPUT_HOLD_RUNS))
	python3 scripts/hold_cells.py --models $(CELL_MODELS) --macro-lef $(TOP_TILE_LEF) --macro-lef $(PLATFORM_LEF) \
	  --list $(HOLD)/hold_cells.tsv $(CHECK_TOP_NETLIST)
	@grep -h -E '^(func|shift) ' $(foreach run,$(INPUT_HOLD_RUNS),$(HOLD)/$(run).log)

# Spare cells of both levels against the checkpoint of the spare stage:
# group mix by region, tie-offs and open outputs, no spare changed since,
# the capacity bars around every logic cell, and the rails
SPARES := $(CHECKS)/spares
SPARE_TILE_START ?= $(TILE)/3_3_spares.def
SPARE_TOP_START ?= $(TOP)/3_3_spares.def
SPARE_KIT_LEFS := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
SPARE_CHECK = python3 scripts/spare_check.py --groups flow/spares/groups.csv --regions flow/spares/regions.csv \
  $(addprefix --lef ,$(SPARE_KIT_LEFS))

# Capacity bars: spares within a radius (um, centre to centre) of every
# logic cell, and at the top of every result register
SPARE_BARS_TILE := --grid 3 --radius 25 --flops 2 --gates 8
SPARE_BARS_TOP := --tiles pfe_tile --radius 30 --flops 4 --gates 12 \
  --result-ports res_valid,res_action,res_tag --result-radius 30 --result-flops 16

SPARE_TILE = $(SPARE_CHECK) $(SPARE_BARS_TILE) --start $(SPARE_TILE_START)
SPARE_TOP = $(SPARE_CHECK) $(SPARE_BARS_TOP) --lef $(TOP_TILE_LEF) --lef $(PLATFORM_LEF) --start $(SPARE_TOP_START) \
  $(if $(CHECK_SPARES_USED),--used $(CHECK_SPARES_USED))

check-spares:
	@mkdir -p $(SPARES)
	@$(SPARE_TILE) $(CHECK_TILE_ROUTED_DEF) > $(SPARES)/pfe_tile.log 2>&1; tile=$$?; \
	$(SPARE_TOP) $(CHECK_TOP_ROUTED_DEF) > $(SPARES)/eumelanin_pfe.log 2>&1; top=$$?; \
	cat $(SPARES)/pfe_tile.log $(SPARES)/eumelanin_pfe.log; \
	test $$tile -eq 0 -a $$top -eq 0

# The placed tile, as CI has it
CHECK_TILE_SPARES_PLACED ?= $(TILE_PLACED).def

check-spares-placed:
	@mkdir -p $(SPARES)
	@$(SPARE_TILE) $(CHECK_TILE_SPARES_PLACED) > $(SPARES)/pfe_tile_placed.log 2>&1; status=$$?; \
	cat $(SPARES)/pfe_tile_placed.log; exit $$status

# The check on bad copies of the routed tile, which passes itself: one group
# deleted, one spare input left floating, one spare moved by a site. Each
# must fail (exit 1). A copy that cannot be read proves nothing and fails
# this target.
SPARES_BAD := $(CHECKS)/spares_bad
SPARE_SPOILS := group floating moved

check-spares-bad:
	@mkdir -p $(SPARES_BAD)
	@$(SPARE_TILE) $(CHECK_TILE_ROUTED_DEF) > $(SPARES_BAD)/good.log 2>&1 \
	  || { cat $(SPARES_BAD)/good.log; echo "the good input fails, so the bad ones prove nothing"; exit 1; }
	@missed=0; for spoil in $(SPARE_SPOILS); do \
	  log=$(SPARES_BAD)/$$spoil.log; \
	  $(SPARE_CHECK) --spoil $$spoil --out $(SPARES_BAD)/$$spoil.def $(CHECK_TILE_ROUTED_DEF) > $$log 2>&1 \
	    || { cat $$log; exit 1; }; \
	  $(SPARE_TILE) $(SPARES_BAD)/$$spoil.def >> $$log 2>&1; status=$$?; \
	  caught=$$(grep -E '^FAIL [0-9] ' $$log | cut -d: -f1 | cut -c6- | paste -sd ';' | sed 's/;/; /g'); \
	  if [ $$status -eq 1 ]; then echo "$$(head -n 1 $$log): caught by $$caught"; \
	  else echo "$$(head -n 1 $$log): NOT caught (exit $$status), see $$log"; missed=1; fi; \
	done; \
	test $$missed -eq 0 && echo "spare check: failed on every bad input"

# Leakage of each level's spares at SS, for the figures with and without them
SPARE_POWER_LIBS = $(filter-out %FAKE.lib,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/*VT_SS_*.lib*))

spare-power:
	@mkdir -p $(SPARES)
	NETLIST=$(CHECK_TILE_NETLIST) TOP=pfe_tile LIBS="$(SPARE_POWER_LIBS)" OUT=$(SPARES)/pfe_tile_power.txt \
	  $(STA) scripts/spare_power.tcl > $(SPARES)/pfe_tile_power.log 2>&1 || { tail $(SPARES)/pfe_tile_power.log; exit 1; }
	NETLIST=$(CHECK_TOP_NETLIST) TOP=eumelanin_pfe LIBS="$(SPARE_POWER_LIBS) $(TOP_TILE_LIB) $(PLATFORM_SRAM_LIB)" \
	  OUT=$(SPARES)/eumelanin_pfe_power.txt \
	  $(STA) scripts/spare_power.tcl > $(SPARES)/eumelanin_pfe_power.log 2>&1 || { tail $(SPARES)/eumelanin_pfe_power.log; exit 1; }
	@for level in pfe_tile eumelanin_pfe; do \
	  awk -v level=$$level 'NF == 5 && $$5 ~ /^spare_/ { cells++; leakage += $$3 } \
	    END { if (cells == 0) exit 1; printf "%s: %d spare cells, leakage %.3f uW at SS\n", level, cells, leakage * 1e6 }' \
	    $(SPARES)/$${level}_power.txt || { echo "$$level: no spare in the power report"; exit 1; }; \
	done

# ECO 1: the match field in bits [23:16] of the result record, as a change in
# metal alone on the routed release 1.3 top.
#
# The frozen design (rtl/, model/, tb/, constraints/ and both levels' layout
# scripts) stays as release 1.3 has it. The change lives in eco/eco1/: the
# RTL, model and bench patches, which make applies to a copy under
# $(ECO1)/src, and the ECO stage's netlist edits.

ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_DIR := eco/eco1
ECO1_PATCHES := $(sort $(wildcard $(ECO1_DIR)/*.patch))
ECO1_COPIED := $(sort $(wildcard rtl/*.sv model/*.sv) $(shell find tb -type f))

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/applied

$(ECO1)/stamps/src: FORCE
	@$(STAMP) $@ $(ECO1_PATCHES) $(ECO1_COPIED)

# The copy: rtl/, model/ and tb/ as committed, with every patch applied. A
# patch that no longer applies stops here.
$(ECO1_SRC)/applied: $(ECO1)/stamps/src
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r rtl model tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 -s --no-backup-if-mismatch --forward < $$patch \
	    || { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	@echo "eco1: $(words $(ECO1_PATCHES)) patches applied in $(ECO1_SRC)"
	@touch $@

# Synthesis of the patched RTL, with the top's own script and settings. The
# ECO's logic is mapped from this netlist, and equivalence compares with it.
ECO1_TOP := $(BUILD)/eumelanin_pfe_eco1
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(RTL_TOP))

.PHONY: eco1-synth
eco1-synth: $(ECO1_TOP)/1_synth/eumelanin_pfe.v

$(ECO1_TOP)/stamps/1_synth: $(ECO1_SRC)/applied $(TOP_TILE_LIB) FORCE
	@$(STAMP) $@ $(SYNTH_TOP_SCRIPT) $(ECO1_RTL) $(TOP_SDC) $(TOP_TILE_LIB)

$(ECO1_TOP)/1_synth/eumelanin_pfe.v: $(ECO1_TOP)/stamps/1_synth
	@mkdir -p $(ECO1_TOP)/1_synth $(ECO1_TOP)/logs
	$(SYNTH) $(SYNTH_TOP_SCRIPT) $(ECO1_TOP)/1_synth $(TOP_TILE_LIB) $(ECO1_RTL) > $(ECO1_TOP)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(ECO1_TOP)/logs/1_synth.log; exit 1; }

# ECO stage on the routed release 1.3 top. Its start must be the database
# that the edit list was made for: the stage compares the DEF that it writes
# from the start with eco/eco1/start.sha256 and stops on a mismatch.
ECO1_START ?= $(TOP)/5_4_fill.odb
ECO1_ENV = $(subst RESULTS_DIR=$(TOP),RESULTS_DIR=$(ECO1_TOP),$(TOP_ENV)) ECO_DIR=$(ECO1_DIR) ECO_START=$(ECO1_START) \
  ECO_HOOKS=$(PNR_ECO_HOOKS)
ECO1_STAGE := flow/eco/eco_stage.tcl

.PHONY: eco1-route
eco1-route: $(ECO1_TOP)/5_5_eco.odb

$(ECO1_TOP)/stamps/5_5_eco: $(ECO1_START) FORCE
	@$(STAMP) $@ $(ECO1_STAGE) $(PNR_ECO_HOOKS) $(ECO1_DIR)/netlist.csv $(ECO1_DIR)/start.sha256 $(TOP_COMMON) $(ECO1_START)

$(ECO1_TOP)/5_5_eco.odb: $(ECO1_TOP)/stamps/5_5_eco
	@mkdir -p $(ECO1_TOP)/logs
	$(ECO1_ENV) $(PNR) $(ECO1_STAGE) > $(ECO1_TOP)/logs/5_5_eco.log 2>&1 \
	  || { grep -h 'ECO start check' $(ECO1_TOP)/logs/5_5_eco.log; tail -20 $(ECO1_TOP)/logs/5_5_eco.log; exit 1; }

# Final views of the ECO top, by the base flow's own scripts. They read the
# last stage as 5_4_fill.odb, which here is the ECO stage's database.
ECO1_FINAL := $(ECO1_TOP)/final
ECO1_FINAL_VIEWS := $(ECO1_FINAL)/eumelanin_pfe.def $(ECO1_FINAL)/eumelanin_pfe.gds $(ECO1_FINAL)/eumelanin_pfe.upf \
  $(foreach mode,$(TOP_MODES),$(ECO1_FINAL)/eumelanin_pfe_$(mode).sdc)

.PHONY: eco1-final
eco1-final: $(ECO1_FINAL_VIEWS)

$(ECO1_TOP)/5_4_fill.odb: $(ECO1_TOP)/5_5_eco.odb
	ln -sfn 5_5_eco.odb $@

$(ECO1_FINAL)/eumelanin_pfe.def: $(ECO1_TOP)/5_4_fill.odb $(TOP_FLOW)/final.tcl
	@mkdir -p $(ECO1_FINAL)
	$(ECO1_ENV) $(PNR) $(TOP_FLOW)/final.tcl > $(ECO1_TOP)/logs/6_final.log 2>&1 \
	  || { tail -20 $(ECO1_TOP)/logs/6_final.log; exit 1; }

$(ECO1_FINAL)/eumelanin_pfe_%.sdc: $(ECO1_TOP)/5_4_fill.odb $(TOP_FLOW)/write_sdc.tcl $(TOP_SDC)
	@mkdir -p $(ECO1_FINAL)
	$(ECO1_ENV) MODE=$* $(PNR) $(TOP_FLOW)/write_sdc.tcl > $(ECO1_TOP)/logs/6_sdc_$*.log 2>&1 \
	  || { tail -20 $(ECO1_TOP)/logs/6_sdc_$*.log; exit 1; }

$(ECO1_FINAL)/eumelanin_pfe.upf: $(TOP_UPF)
	@mkdir -p $(ECO1_FINAL)
	cp $< $@

$(ECO1_FINAL)/eumelanin_pfe.gds: $(ECO1_FINAL)/eumelanin_pfe.def $(TOP_TILE_GDS) $(TOP_FLOW)/gds.py
	klayout -zz -r $(TOP_FLOW)/gds.py -rd def_file=$< -rd lyt=$(TOP_PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(TOP_CELL_LEFS)" -rd cell_gds="$(TOP_CELL_GDS)" -rd empty_ok='fakeram7_128x64' -rd gds=$@ \
	  > $(ECO1_TOP)/logs/6_gds.log 2>&1 || { tail -20 $(ECO1_TOP)/logs/6_gds.log; rm -f $@; exit 1; }

# Own checks on the ECO top: flat timing over both levels (with the worst
# paths into and out of the new registers), scan shift through every chain,
# the four-state runs on the patched model, the clock tree at SS and FF, the
# power intent, the drop over both levels from the ECO's sign-off run, and
# the spare check with the spares in use left out
ECO1_USED := $(ECO1_DIR)/spares_used.csv
ECO1_FIELD_REGISTERS = $(shell awk -F, 'NR > 1 && $$1 ~ /flop/ { print $$1 }' $(ECO1_USED))
ECO1_CHECK_VARS = CHECKS=$(BUILD)/checks_eco1 CHECK_SRC=$(ECO1_SRC) \
  CHECK_TOP_NETLIST=$(ECO1_FINAL)/eumelanin_pfe_logic.v CHECK_TOP_SPEF=$(ECO1_FINAL)/eumelanin_pfe_CORNER.spef \
  CHECK_TOP_ROUTED_DEF=$(ECO1_FINAL)/eumelanin_pfe.def CHECK_TOP_SIGNOFF=build/signoff/eumelanin_pfe_eco1 \
  CHECK_SPARES_USED=$(ECO1_USED) CHECK_FIELD_REGISTERS="$(ECO1_FIELD_REGISTERS)"
ECO1_CHECKS := check-timing check-scan-top check-iso check-reset check-power-cycle check-off-writes check-tree \
  check-slvt check-power-intent check-ir-budget check-spares check-eco1-wiring check-eco1-wiring-bad check-eco1-scan-bad eco1-wrong-start

checks: checks-eco1

.PHONY: checks-eco1 check-eco1-wiring check-eco1-wiring-bad check-eco1-scan-bad eco1-wrong-start
checks-eco1: $(ECO1_SRC)/applied
	$(MAKE) $(ECO1_CHECK_VARS) $(ECO1_CHECKS)

# Wiring of the ECO top against its start: only the touched nets routed
# again, nothing on V5 and above, no cell, pin, special net or fill changed
ECO1_WIRING = python3 scripts/eco_wiring.py $(TOP_FINAL)/eumelanin_pfe.def
ECO1_HELD := V5,M6,V6,M7,V7,M8,V8,M9,V9,Pad

check-eco1-wiring:
	@mkdir -p $(BUILD)/checks_eco1
	$(ECO1_WIRING) $(ECO1_FINAL)/eumelanin_pfe.def --touched $(ECO1_TOP)/eco_nets.txt --held $(ECO1_HELD) \
	  --report $(BUILD)/checks_eco1/wiring.txt

# The wiring check on bad copies of the ECO's DEF, which passes itself: a
# wire moved on M6, a filler cell moved, and an untouched net rewired. Each
# must fail.
check-eco1-wiring-bad:
	@mkdir -p $(BUILD)/checks_eco1/wiring_bad
	@missed=0; for spoil in m6 filler rewired; do \
	  python3 scripts/eco_wiring_spoil.py $$spoil $(ECO1_FINAL)/eumelanin_pfe.def $(BUILD)/checks_eco1/wiring_bad/$$spoil.def \
	    || { echo "cannot make the $$spoil copy"; exit 1; }; \
	  $(ECO1_WIRING) $(BUILD)/checks_eco1/wiring_bad/$$spoil.def --touched $(ECO1_TOP)/eco_nets.txt --held $(ECO1_HELD) \
	    --report $(BUILD)/checks_eco1/wiring_bad/$$spoil.txt > /dev/null; status=$$?; \
	  if [ $$status -eq 1 ]; then echo "$$spoil: caught, $$(grep -m1 '^FAIL' $(BUILD)/checks_eco1/wiring_bad/$$spoil.txt)"; \
	  else echo "$$spoil: NOT caught (exit $$status)"; missed=1; fi; \
	done; test $$missed -eq 0 && echo "eco wiring check: failed on every bad input"

# The ECO stage on a start that is not release 1.3's routed top (its
# database before the fill stage): the stage must stop at its start check.
ECO1_WRONG := $(BUILD)/eco1_wrong_start

eco1-wrong-start: $(TOP)/5_3_eco.odb
	@mkdir -p $(ECO1_WRONG)/logs
	@$(subst RESULTS_DIR=$(TOP),RESULTS_DIR=$(ECO1_WRONG),$(TOP_ENV)) ECO_DIR=$(ECO1_DIR) ECO_START=$(TOP)/5_3_eco.odb \
	  ECO_HOOKS=$(PNR_ECO_HOOKS) \
	  $(PNR) $(ECO1_STAGE) > $(ECO1_WRONG)/logs/5_5_eco.log 2>&1; status=$$?; \
	grep -h 'ECO start check' $(ECO1_WRONG)/logs/5_5_eco.log; \
	if [ $$status -ne 0 ] && grep -q 'ECO start check: FAIL' $(ECO1_WRONG)/logs/5_5_eco.log \
	  && [ ! -e $(ECO1_WRONG)/5_5_eco.odb ]; then echo "ECO stage: refused the wrong start"; \
	else echo "ECO stage: did NOT refuse the wrong start (exit $$status)"; exit 1; fi

# Picture of the ECO's region with the nets that it routed again
.PHONY: eco1-picture
eco1-picture: doc/img/eumelanin_pfe_eco1.png

doc/img/eumelanin_pfe_eco1.png: $(ECO1_FINAL)/eumelanin_pfe.def $(ECO1_TOP)/eco_nets.txt flow/eco/picture.py
	@mkdir -p doc/img
	klayout -zz -r flow/eco/picture.py -rd def_file=$< -rd tile_lef=$(TOP_TILE_LEF) -rd nets=$(ECO1_TOP)/eco_nets.txt \
	  -rd png=$@ > $(ECO1_TOP)/logs/picture.log 2>&1 || { tail -20 $(ECO1_TOP)/logs/picture.log; exit 1; }
	@tail -n 1 $(ECO1_TOP)/logs/picture.log

$(ECO1_TOP)/eco_nets.txt: $(ECO1_TOP)/5_5_eco.odb ;

# The chain trace on the ECO netlist with one spare flop in use but not
# listed as off the chains: it must fail
.PHONY: check-eco1-scan-bad
check-eco1-scan-bad:
	@mkdir -p $(BUILD)/checks_eco1/scan_bad
	@sed '0,/off the scan chains/s/, off the scan chains//' $(ECO1_USED) > $(BUILD)/checks_eco1/scan_bad/used.csv
	@python3 scripts/scan_chains.py --top eumelanin_pfe --models $(CELL_MODELS) --plusargs $(BUILD)/checks_eco1/scan_bad/top.lengths \
	  --used $(BUILD)/checks_eco1/scan_bad/used.csv $(ECO1_FINAL)/eumelanin_pfe_logic.v $(TILE_FINAL).v \
	  > $(BUILD)/checks_eco1/scan_bad/chains.log 2>&1; status=$$?; \
	grep -E 'on no chain' $(BUILD)/checks_eco1/scan_bad/chains.log | head -3; \
	if [ $$status -eq 1 ]; then echo "chain trace: caught the unlisted flop"; else echo "chain trace: NOT caught (exit $$status)"; exit 1; fi

# Registers whose fan-in cone differs between the base's synthesis and the
# patched RTL's: the change that the edit list maps onto spares. A report.
.PHONY: eco1-cones
eco1-cones: $(ECO1_TOP)/1_synth/eumelanin_pfe.v $(TOP)/1_synth/eumelanin_pfe.v
	@mkdir -p $(ECO1)
	python3 scripts/eco_cones.py --models $(CELL_MODELS) --lef $(TOP_TILE_LEF) --lef $(PLATFORM_LEF) \
	  $(TOP)/1_synth/eumelanin_pfe.v $(ECO1_TOP)/1_synth/eumelanin_pfe.v | tee $(ECO1)/cones.txt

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
ECO1_ENV = $(subst RESULTS_DIR=$(TOP),RESULTS_DIR=$(ECO1_TOP),$(TOP_ENV)) ECO_DIR=$(ECO1_DIR) ECO_START=$(ECO1_START)
ECO1_STAGE := flow/eco/eco_stage.tcl

.PHONY: eco1-route
eco1-route: $(ECO1_TOP)/5_5_eco.odb

$(ECO1_TOP)/stamps/5_5_eco: $(ECO1_START) FORCE
	@$(STAMP) $@ $(ECO1_STAGE) $(ECO1_DIR)/netlist.csv $(ECO1_DIR)/start.sha256 $(TOP_COMMON) $(ECO1_START)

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

# Repair buffers of both levels by stage, reason and net group, read from
# the layouts in build/. A report for the layout's owners, not a check.

# The recipes name no flow target as a prerequisite, so that a report never
# starts a layout stage. Every checkpoint up to fill is written out as DEF
# into REPAIR_STUDY on each run.
REPAIR_STUDY ?= $(BUILD)/repair_study
REPAIR_REPORTS := $(BUILD)/reports

REPAIR_KIT_LEFS := $(foreach flavour,R L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
REPAIR_TILE_STAGES := 2_1_floorplan 2_2_scan 3_1_global_place 3_2_scan_stitch 3_3_spares 3_4_place 4_1_cts 4_2_cts_repair \
  5_1_global_route 5_2_route 5_3_eco 5_4_fill
REPAIR_TOP_STAGES := 2_1_floorplan 2_2_scan 2_3_pdn 3_1_global_place 3_2_scan_stitch 3_3_spares 3_4_place 4_1_cts \
  4_2_cts_repair 5_1_global_route 5_2_route 5_3_eco 5_4_fill

# DEF of each checkpoint of a level, written again where the checkpoint is newer
# $(1): level, $(2): stages
define repair_defs
	@mkdir -p $(REPAIR_STUDY)/$(1)
	@for stage in $(2); do \
	  odb=$(BUILD)/$(1)/$$stage.odb; def=$(REPAIR_STUDY)/$(1)/$$stage.def; \
	  test -f $$odb || { echo "repair-buffers: no $$odb"; exit 1; }; \
	  ODB=$$odb DEF=$$def $(PNR) scripts/write_stage_def.tcl > $(REPAIR_STUDY)/$(1)/$$stage.log 2>&1 \
	    || { tail -20 $(REPAIR_STUDY)/$(1)/$$stage.log; exit 1; }; \
	done
endef

.PHONY: repair-buffers repair-buffers-tile repair-buffers-top

repair-buffers: repair-buffers-tile repair-buffers-top

repair-buffers-tile:
	$(call repair_defs,pfe_tile,$(REPAIR_TILE_STAGES))
	@mkdir -p $(REPAIR_REPORTS)
	python3 scripts/repair_buffers.py --level pfe_tile --logs $(TILE)/logs \
	  $(foreach stage,$(REPAIR_TILE_STAGES),--stage $(stage)=$(REPAIR_STUDY)/pfe_tile/$(stage).def) \
	  --stage 6_final=$(TILE)/6_final.def $(addprefix --lef ,$(REPAIR_KIT_LEFS)) \
	  --list $(REPAIR_REPORTS)/repair_buffers_pfe_tile.tsv --out $(REPAIR_REPORTS)/repair_buffers_pfe_tile.rst

# The top's nets as the repair on the global routes finds them: the
# checkpoint before it, routed again in a session of its own
REPAIR_TOP_SLEW := $(REPAIR_STUDY)/eumelanin_pfe/slew_4_2_cts_repair.tsv

repair-buffers-top:
	$(call repair_defs,eumelanin_pfe,$(REPAIR_TOP_STAGES))
	@$(TOP_ENV) STAGE=4_2_cts_repair.odb SLEW_TABLE=$(REPAIR_TOP_SLEW) $(PNR) scripts/repair_buffers_slew.tcl \
	  > $(REPAIR_STUDY)/eumelanin_pfe/slew.log 2>&1 || { tail -20 $(REPAIR_STUDY)/eumelanin_pfe/slew.log; exit 1; }
	@mkdir -p $(REPAIR_REPORTS)
	python3 scripts/repair_buffers.py --level eumelanin_pfe --logs $(TOP)/logs \
	  $(foreach stage,$(REPAIR_TOP_STAGES),--stage $(stage)=$(REPAIR_STUDY)/eumelanin_pfe/$(stage).def) \
	  --stage 6_final=$(TOP_FINAL)/eumelanin_pfe.def \
	  $(addprefix --lef ,$(REPAIR_KIT_LEFS) $(TOP_PLATFORM)/lef/fakeram7_128x64.lef $(TOP_TILE_LEF)) \
	  --slew $(REPAIR_TOP_SLEW) --slew-stages 4_2_cts_repair,5_1_global_route \
	  --list $(REPAIR_REPORTS)/repair_buffers_eumelanin_pfe.tsv --out $(REPAIR_REPORTS)/repair_buffers_eumelanin_pfe.rst

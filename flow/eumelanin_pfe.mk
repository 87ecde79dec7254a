# eumelanin_pfe: synthesis, floorplan, scan, power grid, placement, clock
# tree, routing, final views and checks

TOP := $(BUILD)/eumelanin_pfe
TOP_FLOW := flow/eumelanin_pfe
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7

# The routed tile's hand-off views. TOP_TILE_VIEWS may name another folder
# with the same files, to try the top against other views of the tile.
TOP_TILE_VIEWS ?= $(TILE_HANDOFF)
TOP_TILE_LEF = $(TOP_TILE_VIEWS)/pfe_tile.lef
TOP_TILE_LIB = $(TOP_TILE_VIEWS)/pfe_tile_SS.lib
TOP_TILE_GDS ?= $(TOP_TILE_VIEWS)/pfe_tile.gds
TOP_TILE_FILES = $(TOP_TILE_LEF) $(foreach corner,SS TT FF,$(TOP_TILE_VIEWS)/pfe_tile_$(corner).lib)

RTL_TOP := $(sort $(filter-out rtl/pfe_tile%,$(wildcard rtl/*.sv)))
TOP_SDC := $(sort $(wildcard constraints/eumelanin_pfe/*.sdc))
TOP_UPF := upf/eumelanin_pfe.upf
TOP_COMMON := $(TOP_FLOW)/load.tcl $(TOP_FLOW)/settings.tcl $(PNR_TOP_HOOKS) $(TOP_SDC) $(TOP_TILE_LEF) $(TOP_TILE_LIB) \
  $(TOP_TILE_VIEWS)/pfe_tile_FF.lib

TOP_ENV = PLATFORM_DIR=$(TOP_PLATFORM) PNR_HOOKS=$(PNR_TOP_HOOKS) \
  RESULTS_DIR=$(TOP) \
  SDC_FILE=constraints/eumelanin_pfe/func.sdc \
  ADDITIONAL_LEFS="$(TOP_TILE_LEF) $(TOP_PLATFORM)/lef/fakeram7_128x64.lef" \
  ADDITIONAL_LIBS="$(TOP_TILE_LIB) $(TOP_PLATFORM)/lib/NLDM/fakeram7_128x64.lib"

.PHONY: top-synth top-floorplan top-place top-route top-final top-early top-early-placed check-floorplan top-picture

top-synth: $(TOP)/1_synth/eumelanin_pfe.v
top-floorplan: $(TOP)/2_3_pdn.odb
top-place: $(TOP)/3_4_place.def
top-route: $(TOP)/5_4_fill.odb

# Synthesis
$(TOP)/stamps/1_synth: $(TOP_TILE_LIB) FORCE
	@$(STAMP) $@ $(SYNTH_TOP_SCRIPT) $(RTL_TOP) $(TOP_SDC) $(TOP_TILE_LIB)

$(TOP)/1_synth/eumelanin_pfe.v: $(TOP)/stamps/1_synth
	@mkdir -p $(TOP)/1_synth $(TOP)/logs
	$(SYNTH) $(SYNTH_TOP_SCRIPT) $(TOP)/1_synth $(TOP_TILE_LIB) $(RTL_TOP) > $(TOP)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(TOP)/logs/1_synth.log; exit 1; }

# Layout stages: each one reads the last checkpoint and writes its own.
# Arguments: checkpoint, the checkpoint that it starts from, script, and
# any inputs of its own.
define top_stage
$(TOP)/stamps/$(1): $(TOP)/$(2) $(TOP_TILE_FILES) FORCE
	@$$(STAMP) $$@ $(TOP_FLOW)/$(3).tcl $(TOP_COMMON) $(TOP_UPF) $(4) $(TOP)/$(2)

$(TOP)/$(1).odb: $(TOP)/stamps/$(1)
	@mkdir -p $(TOP)/logs
	$$(TOP_ENV) $$(PNR) $(TOP_FLOW)/$(3).tcl > $(TOP)/logs/$(1).log 2>&1 \
	  || { tail -20 $(TOP)/logs/$(1).log; exit 1; }
endef

$(eval $(call top_stage,2_1_floorplan,1_synth/eumelanin_pfe.v,floorplan))
$(eval $(call top_stage,2_2_scan,2_1_floorplan.odb,scan_swap))
$(eval $(call top_stage,2_3_pdn,2_2_scan.odb,pdn))
$(eval $(call top_stage,3_1_global_place,2_3_pdn.odb,global_place))
$(eval $(call top_stage,3_2_scan_stitch,3_1_global_place.odb,scan_stitch))
$(eval $(call top_stage,3_3_spares,3_2_scan_stitch.odb,spares,$(SPARE_FILES)))

$(TOP)/3_3_spares.def: $(TOP)/3_3_spares.odb ;

$(eval $(call top_stage,3_4_place,3_3_spares.odb,place))

$(TOP)/3_4_place.def $(TOP)/3_4_place.v: $(TOP)/3_4_place.odb ;

$(eval $(call top_stage,4_1_cts,3_4_place.odb,cts))
$(eval $(call top_stage,4_2_cts_repair,4_1_cts.odb,cts_repair))
$(eval $(call top_stage,5_1_global_route,4_2_cts_repair.odb,global_route))
$(eval $(call top_stage,5_2_route,5_1_global_route.odb,detail_route))
$(eval $(call top_stage,5_3_eco,5_2_route.odb,eco))
$(eval $(call top_stage,5_4_fill,5_3_eco.odb,fill))

# Final views: DEF, netlists, SPEF per corner, SDC per mode, UPF and GDS
TOP_FINAL := $(TOP)/final
TOP_MODES := func func_swoff shift
TOP_FINAL_VIEWS := $(TOP_FINAL)/eumelanin_pfe.def $(TOP_FINAL)/eumelanin_pfe.gds $(TOP_FINAL)/eumelanin_pfe.upf \
  $(foreach mode,$(TOP_MODES),$(TOP_FINAL)/eumelanin_pfe_$(mode).sdc)

top-final: $(TOP_FINAL_VIEWS)

$(TOP_FINAL)/eumelanin_pfe.def: $(TOP)/5_4_fill.odb $(TOP_FLOW)/final.tcl
	@mkdir -p $(TOP_FINAL)
	$(TOP_ENV) $(PNR) $(TOP_FLOW)/final.tcl > $(TOP)/logs/6_final.log 2>&1 \
	  || { tail -20 $(TOP)/logs/6_final.log; exit 1; }

$(TOP_FINAL)/eumelanin_pfe_%.sdc: $(TOP)/5_4_fill.odb $(TOP_FLOW)/write_sdc.tcl $(TOP_SDC)
	@mkdir -p $(TOP_FINAL)
	$(TOP_ENV) MODE=$* $(PNR) $(TOP_FLOW)/write_sdc.tcl > $(TOP)/logs/6_sdc_$*.log 2>&1 \
	  || { tail -20 $(TOP)/logs/6_sdc_$*.log; exit 1; }

$(TOP_FINAL)/eumelanin_pfe.upf: $(TOP_UPF)
	@mkdir -p $(TOP_FINAL)
	cp $< $@

# Bump feed points for the drop analysis, pasted into the sign-off
# configuration
.PHONY: top-bumps
top-bumps: $(TOP)/5_4_fill.odb
	@mkdir -p $(TOP_FINAL)
	$(TOP_ENV) $(PNR) $(TOP_FLOW)/bumps.tcl > $(TOP)/logs/6_bumps.log 2>&1 \
	  || { tail -20 $(TOP)/logs/6_bumps.log; exit 1; }
	@cat $(TOP_FINAL)/power_sources.toml

# The SRAM has no layout in the kit and stays a LEF abstract
TOP_CELL_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(TOP_TILE_LEF) $(TOP_PLATFORM)/lef/fakeram7_128x64.lef
TOP_CELL_GDS := $(foreach flavour,R L SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) $(TOP_TILE_GDS)

$(TOP_FINAL)/eumelanin_pfe.gds: $(TOP_FINAL)/eumelanin_pfe.def $(TOP_TILE_GDS) $(TOP_FLOW)/gds.py
	klayout -zz -r $(TOP_FLOW)/gds.py -rd def_file=$< -rd lyt=$(TOP_PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(TOP_CELL_LEFS)" -rd cell_gds="$(TOP_CELL_GDS)" -rd empty_ok='fakeram7_128x64' -rd gds=$@ \
	  > $(TOP)/logs/6_gds.log 2>&1 || { tail -20 $(TOP)/logs/6_gds.log; rm -f $@; exit 1; }

# Early sign-off of the constraints, on the netlist and on the placement
TOP_SIGNOFF = signoff run signoff/eumelanin_pfe.toml -j $(THREADS) -D tile_views=$(TOP_TILE_VIEWS)

top-early: $(TOP)/1_synth/eumelanin_pfe.v $(TOP_TILE_FILES)
	$(TOP_SIGNOFF) --early $< --out $(BUILD)/signoff/eumelanin_pfe.early

top-early-placed: $(TOP)/3_4_place.def
	$(TOP_SIGNOFF) --early $< --out $(BUILD)/signoff/eumelanin_pfe.early_placed

# Floorplan and scan targets of both placed levels
CHECK_FLOORPLAN = TILE_LEF=$(TOP_TILE_LEF) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(TILE_PLACED).def $(TOP)/3_4_place.def
	@mkdir -p $(TOP)/logs
	@LEVEL=pfe_tile DEF=$(TILE_PLACED).def $(CHECK_FLOORPLAN) > $(TOP)/logs/check_floorplan_tile.log 2>&1; tile=$$?; \
	LEVEL=eumelanin_pfe DEF=$(TOP)/3_4_place.def $(CHECK_FLOORPLAN) > $(TOP)/logs/check_floorplan_top.log 2>&1; top=$$?; \
	grep -hE '^(pass|FAIL) |floorplan target|Error' $(TOP)/logs/check_floorplan_tile.log $(TOP)/logs/check_floorplan_top.log; \
	test $$tile -eq 0 -a $$top -eq 0

# Pictures of the placed and the routed top
top-picture: doc/img/eumelanin_pfe_place.png doc/img/eumelanin_pfe.png

doc/img/eumelanin_pfe.png: $(TOP_FINAL)/eumelanin_pfe.def $(TOP_FLOW)/picture.py
	@mkdir -p doc/img
	klayout -zz -r $(TOP_FLOW)/picture.py -rd def_file=$< -rd tile_lef=$(TOP_TILE_LEF) -rd png=$@ -rd routed=1 \
	  > $(TOP)/logs/picture_routed.log 2>&1 || { tail -20 $(TOP)/logs/picture_routed.log; exit 1; }

doc/img/eumelanin_pfe_place.png: $(TOP)/3_4_place.def $(TOP_FLOW)/picture.py
	@mkdir -p doc/img
	klayout -zz -r $(TOP_FLOW)/picture.py -rd def_file=$(TOP)/3_4_place.def -rd tile_lef=$(TOP_TILE_LEF) -rd png=$@ \
	  > $(TOP)/logs/picture.log 2>&1 || { tail -20 $(TOP)/logs/picture.log; exit 1; }

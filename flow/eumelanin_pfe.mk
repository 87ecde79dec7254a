# eumelanin_pfe: synthesis, floorplan, scan, power grid, placement and checks

TOP := $(BUILD)/eumelanin_pfe
TOP_FLOW := flow/eumelanin_pfe
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7

# The placed tile's views. TOP_TILE_VIEWS may name another folder with the
# same files, to try the top against other views of the tile.
TOP_TILE_VIEWS ?= $(TILE_VIEWS)
TOP_TILE_LEF = $(TOP_TILE_VIEWS)/pfe_tile.lef
TOP_TILE_LIB = $(TOP_TILE_VIEWS)/pfe_tile_SS.lib

RTL_TOP := $(sort $(filter-out rtl/pfe_tile%,$(wildcard rtl/*.sv)))
TOP_SDC := $(sort $(wildcard constraints/eumelanin_pfe/*.sdc))
TOP_UPF := upf/eumelanin_pfe.upf
TOP_COMMON := $(TOP_FLOW)/load.tcl $(TOP_FLOW)/settings.tcl $(TOP_SDC) $(TOP_TILE_LEF) $(TOP_TILE_LIB)

TOP_ENV = PLATFORM_DIR=$(TOP_PLATFORM) \
  RESULTS_DIR=$(TOP) \
  SDC_FILE=constraints/eumelanin_pfe/func.sdc \
  ADDITIONAL_LEFS="$(TOP_TILE_LEF) $(TOP_PLATFORM)/lef/fakeram7_128x64.lef" \
  ADDITIONAL_LIBS="$(TOP_TILE_LIB) $(TOP_PLATFORM)/lib/NLDM/fakeram7_128x64.lib"

.PHONY: top-synth top-floorplan top-place top-early top-early-placed check-floorplan top-picture

top-synth: $(TOP)/1_synth/eumelanin_pfe.v
top-floorplan: $(TOP)/2_3_pdn.odb
top-place: $(TOP)/3_3_place.def

# Synthesis
$(TOP)/stamps/1_synth: $(TOP_TILE_LIB) FORCE
	@$(STAMP) $@ $(SYNTH_TOP_SCRIPT) $(RTL_TOP) $(TOP_SDC) $(TOP_TILE_LIB)

$(TOP)/1_synth/eumelanin_pfe.v: $(TOP)/stamps/1_synth
	@mkdir -p $(TOP)/1_synth $(TOP)/logs
	$(SYNTH) $(SYNTH_TOP_SCRIPT) $(TOP)/1_synth $(TOP_TILE_LIB) $(RTL_TOP) > $(TOP)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(TOP)/logs/1_synth.log; exit 1; }

# Layout stages: each one reads the last checkpoint and writes its own
define top_stage
$(TOP)/stamps/$(1): $(TOP)/$(2) $(TOP_TILE_LEF) FORCE
	@$$(STAMP) $$@ $(TOP_FLOW)/$(3).tcl $(TOP_COMMON) $(TOP_UPF) $(TOP)/$(2)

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
$(eval $(call top_stage,3_3_place,3_2_scan_stitch.odb,place))

$(TOP)/3_3_place.def $(TOP)/3_3_place.v: $(TOP)/3_3_place.odb ;

# Early sign-off of the constraints, on the netlist and on the placement
TOP_SIGNOFF = signoff run signoff/eumelanin_pfe.toml -j $(THREADS) -D tile_views=$(TOP_TILE_VIEWS)

top-early: $(TOP)/1_synth/eumelanin_pfe.v
	$(TOP_SIGNOFF) --early $< --out $(BUILD)/signoff/eumelanin_pfe.early

top-early-placed: $(TOP)/3_3_place.def
	$(TOP_SIGNOFF) --early $< --out $(BUILD)/signoff/eumelanin_pfe.early_placed

# Floorplan and scan targets of both placed levels
CHECK_FLOORPLAN = TILE_LEF=$(TOP_TILE_LEF) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(TILE_PLACED).def $(TOP)/3_3_place.def
	@mkdir -p $(TOP)/logs
	@LEVEL=pfe_tile DEF=$(TILE_PLACED).def $(CHECK_FLOORPLAN) > $(TOP)/logs/check_floorplan_tile.log 2>&1; tile=$$?; \
	LEVEL=eumelanin_pfe DEF=$(TOP)/3_3_place.def $(CHECK_FLOORPLAN) > $(TOP)/logs/check_floorplan_top.log 2>&1; top=$$?; \
	grep -hE '^(pass|FAIL) |floorplan target|Error' $(TOP)/logs/check_floorplan_tile.log $(TOP)/logs/check_floorplan_top.log; \
	test $$tile -eq 0 -a $$top -eq 0

# Picture of the placed top
top-picture: doc/img/eumelanin_pfe_place.png

doc/img/eumelanin_pfe_place.png: $(TOP)/3_3_place.def $(TOP_FLOW)/picture.py
	@mkdir -p doc/img
	klayout -zz -r $(TOP_FLOW)/picture.py -rd def_file=$(TOP)/3_3_place.def -rd tile_lef=$(TOP_TILE_LEF) -rd png=$@ \
	  > $(TOP)/logs/picture.log 2>&1 || { tail -20 $(TOP)/logs/picture.log; exit 1; }

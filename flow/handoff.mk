# Hand-off views of both levels for the level above, in one folder

HANDOFF := $(BUILD)/handoff
HANDOFF_TILE := $(HANDOFF)/pfe_tile
HANDOFF_CORNERS := SS TT FF
SRAM_LIB := $(TOP_PLATFORM)/lib/NLDM/fakeram7_128x64.lib
TOP_VIEWS_SDC := constraints/eumelanin_pfe/views/views.sdc

# Source of the top's views: the routed top by default. A metal change
# names its own folder, database, final views, environment and the spares
# that it took into use.
HANDOFF_TOP_NAME ?= eumelanin_pfe
HANDOFF_TOP_RUN ?= $(TOP)
HANDOFF_TOP_FINAL ?= $(TOP_FINAL)
HANDOFF_TOP_ENV ?= $(TOP_ENV)
HANDOFF_SPARES_USED ?=
HANDOFF_TOP := $(HANDOFF)/$(HANDOFF_TOP_NAME)

HANDOFF_TILE_VIEWS := $(addprefix $(HANDOFF_TILE)/pfe_tile,.lef .gds .v) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/pfe_tile_$(corner).lib $(HANDOFF_TILE)/pfe_tile_$(corner).spef) \
  $(foreach mode,$(TILE_MODES),$(HANDOFF_TILE)/pfe_tile_$(mode).sdc)
HANDOFF_TOP_VIEWS := $(addprefix $(HANDOFF_TOP)/eumelanin_pfe,.lef .gds .v .upf) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/eumelanin_pfe_$(corner).lib $(HANDOFF_TOP)/eumelanin_pfe_$(corner).spef) \
  $(foreach mode,$(TOP_MODES),$(HANDOFF_TOP)/eumelanin_pfe_$(mode).sdc)

.PHONY: handoff
handoff: $(HANDOFF)/pfe_tile.checked $(HANDOFF)/$(HANDOFF_TOP_NAME).checked $(HANDOFF)/pfe_tile_spares.csv \
  $(HANDOFF)/$(HANDOFF_TOP_NAME)_spares.csv
	$(MAKE) chip-read

define copy_view
@mkdir -p $(@D)
cp $< $@
endef

# Tile: its final files and the views that the top is built on
$(HANDOFF_TILE)/pfe_tile.lef: $(TILE_HANDOFF)/pfe_tile.lef
	$(copy_view)

$(HANDOFF_TILE)/pfe_tile.gds: $(TILE_HANDOFF)/pfe_tile.gds
	$(copy_view)

$(HANDOFF_TILE)/pfe_tile_%.lib: $(TILE_HANDOFF)/pfe_tile_%.lib
	$(copy_view)

$(HANDOFF_TILE)/pfe_tile.v: $(TILE_FINAL).v
	$(copy_view)

$(HANDOFF_TILE)/pfe_tile_%.spef: $(TILE_FINAL)_%.spef
	$(copy_view)

$(HANDOFF_TILE)/pfe_tile_%.sdc: $(TILE_FINAL)_%.sdc
	$(copy_view)

# Top: its final files. The netlist is the one without taps and fill, as
# the tile's is.
$(HANDOFF_TOP_FINAL)/eumelanin_pfe_logic.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_FINAL)/eumelanin_pfe_$(corner).spef): \
  $(HANDOFF_TOP_FINAL)/eumelanin_pfe.def ;

$(HANDOFF_TOP)/eumelanin_pfe.gds: $(HANDOFF_TOP_FINAL)/eumelanin_pfe.gds
	$(copy_view)

$(HANDOFF_TOP)/eumelanin_pfe.v: $(HANDOFF_TOP_FINAL)/eumelanin_pfe_logic.v
	$(copy_view)

$(HANDOFF_TOP)/eumelanin_pfe.upf: $(HANDOFF_TOP_FINAL)/eumelanin_pfe.upf
	$(copy_view)

$(HANDOFF_TOP)/eumelanin_pfe_%.spef: $(HANDOFF_TOP_FINAL)/eumelanin_pfe_%.spef
	$(copy_view)

$(HANDOFF_TOP)/eumelanin_pfe_%.sdc: $(HANDOFF_TOP_FINAL)/eumelanin_pfe_%.sdc
	$(copy_view)

# Top: abstract and timing views from the routed database, each Liberty in
# a session of its own with the macros' views of its corner
$(HANDOFF)/stamps/$(HANDOFF_TOP_NAME)_lef: $(HANDOFF_TOP_RUN)/5_4_fill.odb FORCE
	@$(STAMP) $@ $(TOP_FLOW)/load.tcl $(TOP_FLOW)/abstract.tcl $(PNR_TOP_HOOKS) $(HANDOFF_TOP_RUN)/5_4_fill.odb

$(HANDOFF_TOP)/eumelanin_pfe.lef: $(HANDOFF)/stamps/$(HANDOFF_TOP_NAME)_lef
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF)/logs
	$(HANDOFF_TOP_ENV) VIEW_DIR=$(HANDOFF_TOP) $(PNR) $(TOP_FLOW)/abstract.tcl > $(HANDOFF)/logs/$(HANDOFF_TOP_NAME)_lef.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$(HANDOFF_TOP_NAME)_lef.log; exit 1; }

HANDOFF_LIB_STAMPS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/stamps/$(HANDOFF_TOP_NAME)_$(corner)_lib)

$(HANDOFF_LIB_STAMPS): $(HANDOFF)/stamps/$(HANDOFF_TOP_NAME)_%_lib: $(HANDOFF_TOP_RUN)/5_4_fill.odb \
  $(HANDOFF_TOP_FINAL)/eumelanin_pfe_%.spef $(TOP_TILE_VIEWS)/pfe_tile_%.lib FORCE
	@$(STAMP) $@ $(TOP_FLOW)/load.tcl $(TOP_FLOW)/views.tcl $(PNR_TOP_HOOKS) $(TOP_SDC) $(TOP_VIEWS_SDC) $(SRAM_LIB) \
	  $(filter-out FORCE,$^)

$(HANDOFF_TOP)/eumelanin_pfe_%.lib: $(HANDOFF)/stamps/$(HANDOFF_TOP_NAME)_%_lib
	@mkdir -p $(HANDOFF_TOP) $(HANDOFF)/logs
	$(HANDOFF_TOP_ENV) VIEW_CORNER=$* VIEW_DIR=$(HANDOFF_TOP) VIEW_MACRO_LIBS="$(TOP_TILE_VIEWS)/pfe_tile_$*.lib $(SRAM_LIB)" \
	  $(PNR) $(TOP_FLOW)/views.tcl > $(HANDOFF)/logs/$(HANDOFF_TOP_NAME)_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$(HANDOFF_TOP_NAME)_$*.log; exit 1; }

# Each level's LEF and Liberty held to its netlist, SDC and supplies, and its
# LEF, final DEF and GDS to its outline. The GDS needs the klayout module.
HANDOFF_TECH_LEF := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef
HANDOFF_LYT := $(TOP_PLATFORM)/KLayout/asap7.lyt
HANDOFF_OUTLINE := --tech-lef $(HANDOFF_TECH_LEF) --lyt $(HANDOFF_LYT)

$(HANDOFF)/pfe_tile.checked: $(HANDOFF_TILE_VIEWS) $(TILE_FINAL).def $(HANDOFF_TECH_LEF) $(HANDOFF_LYT) scripts/check_views.py
	@rm -f $@
	@mkdir -p $(HANDOFF)/logs
	@$(PYTHON_EXE) scripts/check_views.py --top pfe_tile --netlist $(HANDOFF_TILE)/pfe_tile.v \
	  --lef $(HANDOFF_TILE)/pfe_tile.lef $(foreach corner,$(HANDOFF_CORNERS),--lib $(HANDOFF_TILE)/pfe_tile_$(corner).lib) \
	  $(foreach mode,$(TILE_MODES),--sdc $(HANDOFF_TILE)/pfe_tile_$(mode).sdc) --power VDD --ground VSS \
	  --def $(TILE_FINAL).def --gds $(HANDOFF_TILE)/pfe_tile.gds $(HANDOFF_OUTLINE) \
	  > $(HANDOFF)/logs/check_pfe_tile.log 2>&1; status=$$?; \
	  grep -hE '^FAIL|^views of' $(HANDOFF)/logs/check_pfe_tile.log; exit $$status
	@touch $@

$(HANDOFF)/$(HANDOFF_TOP_NAME).checked: $(HANDOFF_TOP_VIEWS) $(HANDOFF_TOP_FINAL)/eumelanin_pfe.def $(HANDOFF_TECH_LEF) $(HANDOFF_LYT) scripts/check_views.py
	@rm -f $@
	@mkdir -p $(HANDOFF)/logs
	@$(PYTHON_EXE) scripts/check_views.py --top eumelanin_pfe --netlist $(HANDOFF_TOP)/eumelanin_pfe.v \
	  --lef $(HANDOFF_TOP)/eumelanin_pfe.lef $(foreach corner,$(HANDOFF_CORNERS),--lib $(HANDOFF_TOP)/eumelanin_pfe_$(corner).lib) \
	  $(foreach mode,$(TOP_MODES),--sdc $(HANDOFF_TOP)/eumelanin_pfe_$(mode).sdc) --upf $(HANDOFF_TOP)/eumelanin_pfe.upf \
	  --def $(HANDOFF_TOP_FINAL)/eumelanin_pfe.def --gds $(HANDOFF_TOP)/eumelanin_pfe.gds $(HANDOFF_OUTLINE) \
	  > $(HANDOFF)/logs/check_$(HANDOFF_TOP_NAME).log 2>&1; status=$$?; \
	  grep -hE '^FAIL|^views of' $(HANDOFF)/logs/check_$(HANDOFF_TOP_NAME).log; exit $$status
	@touch $@

# Spare cells of each level for a metal change: cell, group, region, origin,
# orientation and tie-offs, written by the spare check of the routed layout,
# and kept only when every item of the check passes. After a metal change
# the list leaves out the spares that the change took into use.
SPARE_LIST_INPUTS := flow/spares/groups.csv flow/spares/regions.csv scripts/spare_check.py scripts/cell_counts.py

$(HANDOFF)/pfe_tile_spares.csv: $(TILE_FINAL).def $(SPARE_TILE_START) $(SPARE_LIST_INPUTS)
	@mkdir -p $(HANDOFF)/logs
	@$(SPARE_TILE) --list $@ $(TILE_FINAL).def > $(HANDOFF)/logs/spares_pfe_tile.log 2>&1 \
	  || { cat $(HANDOFF)/logs/spares_pfe_tile.log; exit 1; }
	@tail -n 2 $(HANDOFF)/logs/spares_pfe_tile.log

$(HANDOFF)/$(HANDOFF_TOP_NAME)_spares.csv: $(HANDOFF_TOP_FINAL)/eumelanin_pfe.def $(SPARE_TOP_START) $(TOP_TILE_LEF) \
  $(SPARE_LIST_INPUTS) $(HANDOFF_SPARES_USED)
	@mkdir -p $(HANDOFF)/logs
	@$(SPARE_TOP)$(if $(HANDOFF_SPARES_USED), --used $(HANDOFF_SPARES_USED)) --list $@ $(HANDOFF_TOP_FINAL)/eumelanin_pfe.def > $(HANDOFF)/logs/spares_$(HANDOFF_TOP_NAME).log 2>&1 \
	  || { cat $(HANDOFF)/logs/spares_$(HANDOFF_TOP_NAME).log; exit 1; }
	@tail -n 2 $(HANDOFF)/logs/spares_$(HANDOFF_TOP_NAME).log

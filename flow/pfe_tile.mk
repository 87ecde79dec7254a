# pfe_tile: synthesis, floorplan, scan, placement, clock tree, routing, views
# and checks

TILE := $(BUILD)/pfe_tile
TILE_FLOW := flow/pfe_tile
TILE_SDC := $(wildcard constraints/pfe_tile/*.sdc)
TILE_PLACED := $(TILE)/3_4_place
export TILE_BUILD := $(TILE)

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-gds tile-handoff
.PHONY: tile-views tile-equiv tile-early tile-picture tile-signoff

tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_1_floorplan.odb
tile-place: $(TILE_PLACED).odb

# Synthesis
$(TILE)/stamps/1_synth: FORCE
	@$(STAMP) $@ $(RTL_TILE) $(SYNTH_TILE_SCRIPT) $(TILE_SDC)

$(TILE)/1_synth.v: $(TILE)/stamps/1_synth
	@mkdir -p $(TILE)/synth $(TILE)/logs
	$(SYNTH) $(SYNTH_TILE_SCRIPT) $(TILE)/synth constraints/pfe_tile/func.sdc $(RTL_TILE) > $(TILE)/logs/1_synth.log 2>&1
	cp $(TILE)/synth/pfe_tile.v $@

# Floorplan, pins, taps and power grid
$(TILE)/stamps/2_1_floorplan: $(TILE)/1_synth.v FORCE
	@$(STAMP) $@ $(TILE_FLOW)/setup.tcl $(TILE_FLOW)/floorplan.tcl $(TILE_SDC) $(TILE)/1_synth.v

$(TILE)/2_1_floorplan.odb: $(TILE)/stamps/2_1_floorplan
	@mkdir -p $(TILE)/logs $(TILE)/reports
	$(PNR) $(TILE_FLOW)/floorplan.tcl > $(TILE)/logs/2_1_floorplan.log 2>&1

# Scan flops in place of plain flops
$(TILE)/stamps/2_2_scan: $(TILE)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $(TILE_FLOW)/setup.tcl $(TILE_FLOW)/scan_swap.tcl $(TILE_SDC) $(TILE)/2_1_floorplan.odb

$(TILE)/2_2_scan.odb: $(TILE)/stamps/2_2_scan
	$(PNR) $(TILE_FLOW)/scan_swap.tcl > $(TILE)/logs/2_2_scan.log 2>&1

# Global placement
$(TILE)/stamps/3_1_global_place: $(TILE)/2_2_scan.odb FORCE
	@$(STAMP) $@ $(TILE_FLOW)/setup.tcl $(TILE_FLOW)/global_place.tcl $(TILE_SDC) $(TILE)/2_2_scan.odb

$(TILE)/3_1_global_place.odb: $(TILE)/stamps/3_1_global_place
	$(PNR) $(TILE_FLOW)/global_place.tcl > $(TILE)/logs/3_1_global_place.log 2>&1

# Scan chains by location
$(TILE)/stamps/3_2_scan_stitch: $(TILE)/3_1_global_place.odb FORCE
	@$(STAMP) $@ $(TILE_FLOW)/setup.tcl $(TILE_FLOW)/scan_stitch.tcl $(TILE_SDC) $(TILE)/3_1_global_place.odb

$(TILE)/3_2_scan_stitch.odb: $(TILE)/stamps/3_2_scan_stitch
	$(PNR) $(TILE_FLOW)/scan_stitch.tcl > $(TILE)/logs/3_2_scan_stitch.log 2>&1

# Spare cells, fixed before repair and detailed placement
SPARE_FILES := flow/spares/spares.tcl flow/spares/groups.csv

$(TILE)/stamps/3_3_spares: $(TILE)/3_2_scan_stitch.odb FORCE
	@$(STAMP) $@ $(TILE_FLOW)/setup.tcl $(TILE_FLOW)/spares.tcl $(SPARE_FILES) $(TILE_SDC) $(TILE)/3_2_scan_stitch.odb

$(TILE)/3_3_spares.odb: $(TILE)/stamps/3_3_spares
	$(PNR) $(TILE_FLOW)/spares.tcl > $(TILE)/logs/3_3_spares.log 2>&1 || { tail -5 $(TILE)/logs/3_3_spares.log; exit 1; }

$(TILE)/3_3_spares.def: $(TILE)/3_3_spares.odb ;

# Repair and detailed placement, with the placed DEF and netlist
$(TILE)/stamps/3_4_place: $(TILE)/3_3_spares.odb FORCE
	@$(STAMP) $@ $(TILE_FLOW)/setup.tcl $(TILE_FLOW)/place.tcl $(TILE_SDC) $(TILE)/3_3_spares.odb

$(TILE_PLACED).odb: $(TILE)/stamps/3_4_place
	$(PNR) $(TILE_FLOW)/place.tcl > $(TILE)/logs/3_4_place.log 2>&1

$(TILE_PLACED).def $(TILE_PLACED).v: $(TILE_PLACED).odb ;

# Abstract and timing views of the placed tile, one corner a session
TILE_VIEWS := $(TILE)/views
TILE_CORNERS := SS TT FF

tile-views: $(TILE_VIEWS)/pfe_tile.lef $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/pfe_tile_$(corner).lib)

$(TILE)/stamps/views: $(TILE_PLACED).odb FORCE
	@$(STAMP) $@ $(TILE_FLOW)/setup.tcl $(TILE_FLOW)/abstract.tcl $(TILE_FLOW)/views.tcl $(TILE_SDC) $(TILE_PLACED).odb

$(TILE_VIEWS)/pfe_tile.lef: $(TILE)/stamps/views
	@mkdir -p $(TILE_VIEWS)
	VIEW_DB=3_4_place VIEW_DIR=$(TILE_VIEWS) $(PNR) $(TILE_FLOW)/abstract.tcl > $(TILE)/logs/views_lef.log 2>&1

$(TILE_VIEWS)/pfe_tile_%.lib: $(TILE)/stamps/views
	@mkdir -p $(TILE_VIEWS)
	VIEW_CORNER=$* VIEW_DB=3_4_place VIEW_DIR=$(TILE_VIEWS) $(PNR) $(TILE_FLOW)/views.tcl > $(TILE)/logs/views_$*.log 2>&1

# Stages behind the clock tree: each reads the last checkpoint and writes its
# own. Arguments: checkpoint, script, the checkpoint that it starts from.
define tile_stage
$(TILE)/stamps/$(1): $(TILE)/$(3).odb FORCE
	@$$(STAMP) $$@ $(TILE_FLOW)/setup.tcl $(TILE_FLOW)/clocked.tcl $(TILE_FLOW)/$(2).tcl $(TILE_SDC) $(TILE)/$(3).odb

$(TILE)/$(1).odb: $(TILE)/stamps/$(1)
	$$(PNR) $(TILE_FLOW)/$(2).tcl > $(TILE)/logs/$(1).log 2>&1 || { tail -5 $(TILE)/logs/$(1).log; exit 1; }
endef

$(eval $(call tile_stage,4_1_cts,cts,3_4_place))
$(eval $(call tile_stage,4_2_cts_repair,cts_repair,4_1_cts))
$(eval $(call tile_stage,5_1_global_route,global_route,4_2_cts_repair))
$(eval $(call tile_stage,5_2_route,detail_route,5_1_global_route))
$(eval $(call tile_stage,5_3_eco,eco,5_2_route))
$(eval $(call tile_stage,5_4_fill,fill,5_3_eco))
$(eval $(call tile_stage,6_final,final,5_4_fill))

TILE_FINAL := $(TILE)/6_final
TILE_MODES := func shift

tile-cts: $(TILE)/4_2_cts_repair.odb
tile-route: $(TILE)/5_3_eco.odb
tile-final: $(TILE_FINAL).odb $(foreach mode,$(TILE_MODES),$(TILE_FINAL)_$(mode).sdc)
tile-gds: $(TILE_FINAL).gds

$(TILE_FINAL).def $(TILE_FINAL).v $(foreach corner,$(TILE_CORNERS),$(TILE_FINAL)_$(corner).spef): $(TILE_FINAL).odb ;

# Constraints of each mode as the final layout reads them
$(TILE_FINAL)_%.sdc: $(TILE_FINAL).odb $(TILE_SDC) $(TILE_FLOW)/final_sdc.tcl
	SDC_MODE=$* $(PNR) $(TILE_FLOW)/final_sdc.tcl > $(TILE)/logs/6_final_$*_sdc.log 2>&1

# GDS: the final DEF with the kit's cell layouts, merged in KLayout
$(TILE_FINAL).gds: $(TILE_FINAL).def $(TILE_FLOW)/gds.py
	$(PYTHON_EXE) $(TILE_FLOW)/gds.py $(TILE_FINAL).def $@ > $(TILE)/logs/6_final_gds.log 2>&1 || { tail -5 $(TILE)/logs/6_final_gds.log; exit 1; }

# Hand-off views of the routed tile for the top: GDS, LEF and Liberty at each
# corner, the Liberty from a session of its own with the tree and the
# extracted wires. The top reads them with TOP_TILE_VIEWS=$(TILE_HANDOFF).
TILE_HANDOFF := $(TILE)/handoff

tile-handoff: $(TILE_HANDOFF)/pfe_tile.gds $(TILE_HANDOFF)/pfe_tile.lef \
  $(foreach corner,$(TILE_CORNERS),$(TILE_HANDOFF)/pfe_tile_$(corner).lib)

$(TILE)/stamps/handoff: $(TILE_FINAL).odb FORCE
	@$(STAMP) $@ $(TILE_FLOW)/setup.tcl $(TILE_FLOW)/abstract.tcl $(TILE_FLOW)/views.tcl $(TILE_SDC) $(TILE_FINAL).odb

$(TILE_HANDOFF)/pfe_tile.gds: $(TILE_FINAL).gds
	@mkdir -p $(TILE_HANDOFF)
	cp $< $@

$(TILE_HANDOFF)/pfe_tile.lef: $(TILE)/stamps/handoff
	@mkdir -p $(TILE_HANDOFF)
	VIEW_DB=6_final VIEW_DIR=$(TILE_HANDOFF) $(PNR) $(TILE_FLOW)/abstract.tcl > $(TILE)/logs/handoff_lef.log 2>&1

$(TILE_HANDOFF)/pfe_tile_%.lib: $(TILE)/stamps/handoff $(TILE_FINAL)_%.spef
	@mkdir -p $(TILE_HANDOFF)
	VIEW_CORNER=$* VIEW_DB=6_final VIEW_DIR=$(TILE_HANDOFF) $(PNR) $(TILE_FLOW)/views.tcl > $(TILE)/logs/handoff_$*.log 2>&1

# Whole sign-off of the routed tile
tile-signoff: $(TILE_FINAL).def $(TILE_FINAL).gds
	signoff run signoff/pfe_tile.toml -j $(THREADS)

# Equivalence of the placed netlist with the RTL
$(TILE)/stamps/equiv: $(TILE_PLACED).v FORCE
	@$(STAMP) $@ $(RTL_TILE) $(EQUIV_TILE_SCRIPT) $(TILE_PLACED).v

tile-equiv: $(TILE)/equiv.passed

$(TILE)/equiv.passed: $(TILE)/stamps/equiv
	@mkdir -p $(TILE)/logs
	$(EQUIV_TILE) $(TILE)/equiv $(TILE_PLACED).v $(TILE)/synth/stages $(RTL_TILE) > $(TILE)/logs/equiv.log 2>&1 || \
	  { tail -20 $(TILE)/logs/equiv.log; exit 1; }
	@tail -3 $(TILE)/logs/equiv.log
	@touch $@

# Early sign-off of the placed tile
tile-early: $(TILE_PLACED).def
	signoff run signoff/pfe_tile.toml --early $(TILE_PLACED).def

# Picture of the routed tile for the README, committed beside the script that
# makes it. The place-and-route tool draws none, so OpenROAD reads the DEF.
TILE_PICTURE := doc/img/pfe_tile.png

tile-picture: $(TILE_FINAL).def
	@mkdir -p $(dir $(TILE_PICTURE))
	QT_QPA_PLATFORM=offscreen TILE_PICTURE=$(TILE_PICTURE) TILE_DEF=$(TILE_FINAL).def \
	  openroad -no_init -no_splash -exit $(TILE_FLOW)/picture.tcl > $(TILE)/logs/picture.log 2>&1
	@ls -l $(TILE_PICTURE)

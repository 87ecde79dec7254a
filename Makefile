# Eumelanin-PFE build: RTL to placed database for pfe_tile and eumelanin_pfe.
# build/ may be a link to a cache folder; every result is rebuilt from
# committed files.

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD ?= build
THREADS ?= 8
export THREADS

include tools/tools.mk

# Content stamps: a stage's recipe depends on a stamp that changes only when
# the content of the stage's inputs changes.
STAMP = scripts/content_stamp.sh

.PHONY: FORCE
FORCE:

RTL_TILE := rtl/pfe_clock_gate.sv rtl/pfe_tile_comparator.sv rtl/pfe_tile_term.sv rtl/pfe_tile_filter.sv rtl/pfe_tile.sv

include flow/pfe_tile.mk
include flow/eumelanin_pfe.mk
include tb/bench.mk
include flow/checks.mk
include flow/handoff.mk
include flow/chip_read.mk
include flow/repair_buffers.mk

.PHONY: all
all: gds

.PHONY: place
place: tile-place top-place

# Both levels to GDS, with the tile's hand-off views
.PHONY: gds
gds: tile-handoff top-final

# Whole sign-off of both levels, tile first, then the layout checks
.PHONY: signoff
signoff: gds
	signoff run signoff/pfe_tile.toml -j $(THREADS)
	signoff run signoff/eumelanin_pfe.toml -j $(THREADS)
	$(MAKE) checks

# Function sign-off of both levels, mutants included
.PHONY: function
function:
	signoff run signoff/pfe_tile.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/function_pfe_tile
	signoff run signoff/eumelanin_pfe.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/function_eumelanin_pfe

# Every check of a landing, as CI runs it
.PHONY: check
check:
	scripts/check.sh

# The top's hand-off views read as a chip team first reads them

CHIP_READ ?= $(BUILD)/handoff/chip_read
CHIP_READ_VIEWS ?= $(HANDOFF_TOP)
CHIP_READ_SIGNOFF ?= $(BUILD)/signoff/eumelanin_pfe
CHIP_READ_NOTES ?= doc/integration.rst
CHIP_READ_CASE := tests/cases/chip_read
CHIP_READ_FLOW := flow/chip_read
CHIP_READ_CORNERS := SS FF

CHIP_READ_LEF = $(CHIP_READ_VIEWS)/eumelanin_pfe.lef
CHIP_READ_LIB = $(CHIP_READ_VIEWS)/eumelanin_pfe_$(1).lib
CHIP_READ_REPORTS = $(foreach corner,$(CHIP_READ_CORNERS),$(addprefix timing/func/$(corner)/,sta.tsv setup.rpt hold.rpt))
CHIP_READ_INPUTS = $(CHIP_READ_LEF) $(foreach corner,$(CHIP_READ_CORNERS),$(call CHIP_READ_LIB,$(corner))) \
  $(addprefix $(CHIP_READ_SIGNOFF)/,$(CHIP_READ_REPORTS)) $(CHIP_READ_NOTES)

CHIP_READ_ENV = PLATFORM_DIR=$(TOP_PLATFORM) CHIP_READ_NETLIST=$(CHIP_READ_CASE)/chip_top.v \
  CHIP_READ_SDC=$(CHIP_READ_CASE)/chip_func.sdc

# Shell functions of the recipes
# A step writes its log and shows its result lines. A step that stops
# without a FAIL line gets one here, and one that prints a FAIL line fails.
define CHIP_READ_SHELL
read_step() { \
  local name=$$1 log=$$2 code; shift 2; \
  "$$@" > $$log 2>&1; code=$$?; \
  grep -hE '^(PASS|FAIL|KNOWN|NOTE) ' $$log; \
  if [ $$code -ne 0 ] && ! grep -q '^FAIL ' $$log; then echo "FAIL $$name: stopped with exit code $$code, see $$log"; fi; \
  if grep -q '^FAIL ' $$log; then code=1; fi; \
  return $$code; }; \
physical() { \
  mkdir -p $$1; \
  read_step physical $$1/physical.log env $(CHIP_READ_ENV) CHIP_READ_OUT=$$1 CHIP_READ_LEF=$$2 \
    $(PNR) $(CHIP_READ_FLOW)/physical.tcl; }; \
arrivals() { \
  mkdir -p $$2; \
  read_step arrivals $$2/arrivals.log python3 scripts/chip_read.py arrivals $$1 $$2/arrivals.tcl; }; \
timing() { \
  mkdir -p $$1; \
  read_step "timing at $$2" $$1/timing_$$2.log env $(CHIP_READ_ENV) CHIP_READ_OUT=$$1 CHIP_READ_CORNER=$$2 \
    CHIP_READ_LIB=$$3 CHIP_READ_ARRIVALS=$$1/arrivals.tcl $(PNR) $(CHIP_READ_FLOW)/timing.tcl; }; \
compare() { \
  read_step compare $$1/compare.log python3 scripts/chip_read.py compare $$1 $$2 \
    $${3:-$(CHIP_READ_CASE)/known_differences.toml} $$1/compare.tsv; }; \
inputs() { \
  local file code=0; \
  for file in "$$@"; do [ -r $$file ] || { echo "FAIL input: $$file is missing"; code=1; }; done; \
  return $$code; }
endef

.PHONY: chip-read chip-read-bad

# The views of the hand-off folder are made first. Inputs from elsewhere are
# only read, and a missing one fails the read.
chip-read: $(filter $(HANDOFF_TOP)/%,$(CHIP_READ_INPUTS))
	@rm -rf $(CHIP_READ)
	@mkdir -p $(CHIP_READ)
	@$(CHIP_READ_SHELL); failed=0; \
	inputs $(CHIP_READ_INPUTS) || failed=1; \
	physical $(CHIP_READ) $(CHIP_READ_LEF) || failed=1; \
	arrivals $(CHIP_READ_NOTES) $(CHIP_READ) || failed=1; \
	$(foreach corner,$(CHIP_READ_CORNERS),timing $(CHIP_READ) $(corner) $(call CHIP_READ_LIB,$(corner)) || failed=1;) \
	compare $(CHIP_READ) $(CHIP_READ_SIGNOFF) || failed=1; \
	grep -h '^chip read' $(CHIP_READ)/compare.log; \
	if [ $$failed -ne 0 ]; then echo "chip read of eumelanin_pfe: FAILED, see $(CHIP_READ)"; exit 1; fi; \
	echo "chip read of eumelanin_pfe: passed"

# Each check of chip-read on a bad input, made from the same inputs by the
# recipes in tests/cases/chip_read. Every case must fail with its own FAIL
# line, which is shown. The other FAIL lines of a case are in its .out file.
CHIP_READ_BAD ?= $(CHIP_READ)_bad

chip-read-bad: $(filter $(HANDOFF_TOP)/%,$(CHIP_READ_INPUTS))
	@rm -rf $(CHIP_READ_BAD)
	@mkdir -p $(CHIP_READ_BAD)/good
	@$(CHIP_READ_SHELL); B=$(CHIP_READ_BAD); C=$(CHIP_READ_CASE); S=$(CHIP_READ_SIGNOFF); missed=0; \
	expect() { \
	  local name=$$1 pattern=$$2 code; shift 2; \
	  "$$@" > $$B/$$name.out 2>&1; code=$$?; \
	  echo "bad input $$name, exit code $$code:"; grep -hE "^FAIL $$pattern" $$B/$$name.out | sed 's/^/  /'; \
	  if [ $$code -eq 0 ]; then echo "FAIL bad input $$name passed"; missed=1; fi; \
	  if ! grep -qE "^FAIL $$pattern" $$B/$$name.out; then echo "FAIL bad input $$name: no FAIL line '$$pattern'"; missed=1; fi; }; \
	arrivals $(CHIP_READ_NOTES) $$B/good > /dev/null; \
	$(foreach corner,$(CHIP_READ_CORNERS),timing $$B/good $(corner) $(call CHIP_READ_LIB,$(corner)) > /dev/null;) \
	one_corner() { \
	  mkdir -p $$1; cp $$B/good/arrivals.tcl $$B/good/timing_*.tsv $$1/; \
	  timing $$1 $$2 $$3; compare $$1 $$S; }; \
	signoff_copy() { \
	  for report in $(CHIP_READ_REPORTS); do mkdir -p $$1/$$(dirname $$report); cp $$S/$$report $$1/$$report; done; }; \
	awk -v pin=key_valid -v dx=0 -v dy=0.012 -f $$C/lef_move_pin.awk $(CHIP_READ_LEF) > $$B/lef_pin_off_track.lef; \
	awk -v pin=bist_done -v dx=0 -v dy=0.5 -f $$C/lef_move_pin.awk $(CHIP_READ_LEF) > $$B/lef_pin_off_edge.lef; \
	for recipe in pin_on_m1 pin_above_layers; do \
	  sed -f $$C/lef_$$recipe.sed $(CHIP_READ_LEF) > $$B/lef_$$recipe.lef; \
	done; \
	expect lef_pin_off_track "pins on tracks" physical $$B/lef_pin_off_track $$B/lef_pin_off_track.lef; \
	expect lef_pin_off_edge "pins on the edge" physical $$B/lef_pin_off_edge $$B/lef_pin_off_edge.lef; \
	expect lef_pin_on_m1 "pins on tracks: .*M1 runs along the right edge" physical $$B/lef_pin_on_m1 $$B/lef_pin_on_m1.lef; \
	expect lef_pin_above_layers "global route" physical $$B/lef_pin_above_layers $$B/lef_pin_above_layers.lef; \
	awk -v pin='key_data[5]' -v type=setup_rising -f $$C/lib_drop_arcs.awk $(call CHIP_READ_LIB,SS) > $$B/lib_one_arc_SS.lib; \
	expect lib_one_arc_SS "setup at SS: 1 ports timed in the sign-off have no arc" \
	  one_corner $$B/lib_one_arc_SS SS $$B/lib_one_arc_SS.lib; \
	awk -v pin=bist_run -f $$C/lib_drop_arcs.awk $(call CHIP_READ_LIB,FF) > $$B/lib_no_arcs_FF.lib; \
	expect lib_no_arcs_FF "hold at FF: BIST input: no path in the view" \
	  one_corner $$B/lib_no_arcs_FF FF $$B/lib_no_arcs_FF.lib; \
	awk -v pin=res_valid -f $$C/lib_drop_arcs.awk $(call CHIP_READ_LIB,SS) > $$B/lib_no_output_arcs_SS.lib; \
	expect lib_no_output_arcs_SS "timing at SS: 1 unconstrained endpoints" \
	  one_corner $$B/lib_no_output_arcs_SS SS $$B/lib_no_output_arcs_SS.lib; \
	signoff_copy $$B/signoff_missing; rm $$B/signoff_missing/timing/func/FF/sta.tsv; \
	expect signoff_missing "$$B/signoff_missing/timing/func/FF/sta.tsv: missing" \
	  compare $$B/good $$B/signoff_missing; \
	signoff_copy $$B/signoff_cut; sed -i '0,/^slack/ s/\t[^\t]*$$//' $$B/signoff_cut/timing/func/SS/sta.tsv; \
	expect signoff_cut ".*sta.tsv:[0-9]+: unreadable slack row" compare $$B/good $$B/signoff_cut; \
	mkdir -p $$B/view_renamed; cp $$B/good/timing_*.tsv $$B/view_renamed/; \
	sed -i 's/\tkey_valid\t/\tkey_vld\t/' $$B/view_renamed/timing_SS.tsv; \
	expect view_renamed "setup at SS: ports of no group \(key_vld\)" compare $$B/view_renamed $$S; \
	: > $$B/known_none.toml; mkdir -p $$B/known_none; cp $$B/good/timing_*.tsv $$B/known_none/; \
	expect known_none "setup at SS: 4 ports have arcs in the view and no path in the sign-off" \
	  compare $$B/known_none $$S $$B/known_none.toml; \
	sed 's/^high = 600$$/high = 100/' $$C/known_differences.toml > $$B/known_bound.toml; \
	mkdir -p $$B/known_bound; cp $$B/good/timing_*.tsv $$B/known_bound/; \
	expect known_bound "setup at SS: asynchronous inputs: .*outside the known" \
	  compare $$B/known_bound $$S $$B/known_bound.toml; \
	sed -e "s/Mean clock arrival at the top's own registers/Clock arrival/" \
	  -e "s/Clock arrival at the reference register/Clock arrival/" $(CHIP_READ_NOTES) > $$B/notes.rst; \
	expect notes_table "$$B/notes.rst: no table" arrivals $$B/notes.rst $$B/notes; \
	expect views_missing "input: $$B/views_missing/eumelanin_pfe_FF.lib is missing" \
	  inputs $(subst $(CHIP_READ_VIEWS),$$B/views_missing,$(CHIP_READ_INPUTS)); \
	mkdir -p $$B/lef_missing; \
	expect lef_missing "physical: stopped" physical $$B/lef_missing $$B/lef_missing/eumelanin_pfe.lef; \
	if [ $$missed -ne 0 ]; then echo "chip-read bad inputs: FAILED"; exit 1; fi; \
	echo "chip-read bad inputs: every case failed as it should"

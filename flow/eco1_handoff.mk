# Hand-off views of the ECO 1 top, beside the base top's

HANDOFF_ECO1 := $(HANDOFF)/eumelanin_pfe_eco1
CHIP_READ_ECO1 := $(HANDOFF)/chip_read_eco1
CHIP_READ_ECO1_SIGNOFF := $(BUILD)/signoff/eumelanin_pfe_eco1

# The base top's rules, pointed at the ECO's database and final folder. The
# environment is passed unexpanded, since it holds quoted lists, and the
# sub-make expands it.
HANDOFF_ECO1_VARS = HANDOFF_TOP_NAME=eumelanin_pfe_eco1 HANDOFF_TOP_RUN=$(ECO1_TOP) HANDOFF_TOP_FINAL=$(ECO1_FINAL) \
  HANDOFF_TOP_ENV='$$(ECO1_ENV)' HANDOFF_SPARES_USED=$(ECO1_USED)

.PHONY: handoff-eco1 handoff-eco1-views chip-read-eco1

handoff: handoff-eco1

handoff-eco1: handoff-eco1-views
	$(MAKE) chip-read-eco1

# Views, their check and the spare list less the spares in use
handoff-eco1-views:
	$(MAKE) $(HANDOFF_ECO1_VARS) $(HANDOFF)/eumelanin_pfe_eco1.checked $(HANDOFF)/eumelanin_pfe_eco1_spares.csv

# Chip-level read against the ECO's whole sign-off run, which must have
# finished: a missing report fails the read
chip-read-eco1:
	$(MAKE) $(HANDOFF_ECO1_VARS) CHIP_READ=$(CHIP_READ_ECO1) CHIP_READ_VIEWS=$(HANDOFF_ECO1) \
	  CHIP_READ_SIGNOFF=$(CHIP_READ_ECO1_SIGNOFF) chip-read

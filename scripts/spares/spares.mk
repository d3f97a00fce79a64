# ------------------------------------------------------------------
# spares.mk   Spare cell report and its bad inputs
# ------------------------------------------------------------------

.PHONY: spares spares-bad

# Spares of STAGE against the placed block where they were made, with the
# report in OUT_DIR/reports. SPARES_DB and SPARES_REF name other databases,
# such as an ECO's, and SPARES_USED a file of the spares that the ECO took,
# one name a line, which may be rewired but not moved or resized. The
# databases are read as they stand, so the target never starts the flow.
STAGE       ?= 8_final
SPARES_DB   ?= $(OUT_DIR)/$(STAGE).odb
SPARES_REF  ?= $(OUT_DIR)/4_place.odb
SPARES_USED ?=

spares:
	env SPARES_STAGE=$(STAGE) SPARES_DB=$(SPARES_DB) SPARES_REF=$(SPARES_REF) \
	    SPARES_REPORT=$(OUT_DIR)/reports/spares_$(STAGE).txt $(if $(SPARES_USED),SPARES_USED=$(SPARES_USED)) \
	    timeout 600 $(OPENROAD) scripts/spares/spares.tcl

# each damaged copy of the reference must fail the report for its own reason
spares-bad:
	env SPARES_REF=$(SPARES_REF) SPARES_BAD_DIR=$(OUT_DIR)/bad_inputs/spares tclsh scripts/spares/spares.tcl -bad

# ------------------------------------------------------------------
# fingerprint.mk   Base-layer fingerprint and tool versions
# ------------------------------------------------------------------

.PHONY: fingerprint fingerprint-check fingerprint-check-bad versions

# ------------------------------------------------------------------
# Base-layer fingerprint
# ------------------------------------------------------------------

FINGERPRINT_DB   ?= $(OUT_DIR)/8_final.odb
FINGERPRINT_GDS  ?= $(OUT_DIR)/8_final.gds
FINGERPRINT_OUT  ?= $(OUT_DIR)/fingerprint.txt
FINGERPRINT_REF  ?= signoff/lpm_base.fingerprint
FINGERPRINT_WORK ?= $(OUT_DIR)/fingerprint

FINGERPRINT  = env FINGERPRINT_DB=$(FINGERPRINT_DB) FINGERPRINT_GDS=$(FINGERPRINT_GDS) \
               FINGERPRINT_OUT=$(FINGERPRINT_OUT) FINGERPRINT_REF=$(FINGERPRINT_REF) \
               FINGERPRINT_WORK=$(FINGERPRINT_WORK) tclsh scripts/fingerprint/fingerprint_check.tcl

# The routed block is read as it stands, so these targets never start
# the flow. A GDS older than its database fails them.
fingerprint:
	$(FINGERPRINT) write

fingerprint-check:
	$(FINGERPRINT) check

fingerprint-check-bad:
	$(FINGERPRINT) -bad

# ------------------------------------------------------------------
# Tool versions
# ------------------------------------------------------------------

VERSIONS_OUT ?= $(OUT_DIR)/versions.txt

versions:
	tclsh scripts/fingerprint/tool_versions.tcl $(VERSIONS_OUT)

# ------------------------------------------------------------------
# layout_audit.mk   Layout audit targets and their bad inputs
# ------------------------------------------------------------------

.PHONY: layout-audit layout-audit-bad

# The routed block is read as it stands, so these targets never start
# the flow. AUDIT_DEF, AUDIT_ODB, AUDIT_SPEF and AUDIT_TECH name another
# block, such as that of a release, and AUDIT_REPORT, AUDIT_WORK and
# AUDIT_BAD the folders that the audit writes.
AUDIT_DEF      ?= $(OUT_DIR)/8_final.def
AUDIT_ODB      ?= $(OUT_DIR)/8_final.odb
AUDIT_SPEF     ?= $(OUT_DIR)/8_final.spef
AUDIT_TECH     ?= $(TECH_DIR)
AUDIT_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
AUDIT_REPORT   ?= $(OUT_DIR)/reports/layout_audit.txt
AUDIT_WORK     ?= $(OUT_DIR)/layout_audit
AUDIT_BAD      ?= $(OUT_DIR)/bad_inputs/layout_audit

AUDIT = klayout -zz -r scripts/layout_audit/layout_audit.py -rd def_file=$(AUDIT_DEF) -rd odb=$(AUDIT_ODB) \
        -rd spef=$(AUDIT_SPEF) -rd tech=$(AUDIT_TECH) -rd platform=$(AUDIT_PLATFORM)

layout-audit:
	@mkdir -p $(dir $(AUDIT_REPORT)) $(AUDIT_WORK)
	timeout 1800 $(AUDIT) -rd report=$(AUDIT_REPORT) -rd work=$(AUDIT_WORK)

# each damaged copy of AUDIT_DEF, kept in AUDIT_BAD, must fail the audit for its own reason
layout-audit-bad:
	@mkdir -p $(AUDIT_BAD)
	timeout 3600 $(AUDIT) -rd work=$(AUDIT_BAD) -rd bad=1

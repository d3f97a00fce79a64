# ------------------------------------------------------------------
# physical.mk   Metal-only ECO on spare cells, apply to timing
# ------------------------------------------------------------------

.PHONY: eco-apply eco-route eco-timing eco-apply-bad

ECO_DIR         ?= build/eco
ECO_START       ?= build/flow/8_final.odb
ECO_START_DEF   ?= $(basename $(ECO_START)).def
ECO_START_SPEF  ?= $(basename $(ECO_START)).spef
ECO_CHANGES     ?= $(ECO_DIR)/changes.txt
# ECO_FINGERPRINT=0 skips the start's check, for a start of no release
ECO_FINGERPRINT ?= 1
# The AXI decode gates sit by the bottom-edge flops near (110, 6) um, where one
# spare group lies within 40 um. Reach counts from the mean of the cells a
# gate connects to, and the farthest spare taken on run 66's block is 59.4 um
# from it.
ECO_REACH       ?= 60
# hold margin in ps of the new nets at FF, or off
ECO_HOLD_MARGIN ?= 10
# the router gives the same result only at the same thread count
ECO_THREADS     := 2

ECO_ENV := env ECO_DIR=$(ECO_DIR) ECO_START=$(ECO_START) ECO_START_DEF=$(ECO_START_DEF) \
           ECO_CHANGES=$(ECO_CHANGES) ECO_REACH=$(ECO_REACH) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
           OUT_DIR=$(ECO_DIR) FLOW_THREADS=$(ECO_THREADS)

# run a step of the ECO, keep its log, and show the end of it on failure
define eco_step
	@mkdir -p $(ECO_DIR)/logs
	@echo "[eco] $(1)"
	@start=$$(date +%s); \
	if ! $(2) > $(ECO_DIR)/logs/$(1).log 2>&1; then \
	    grep -v 'STA-1212\|STA-1111\|STA-1140\|ODB-02' $(ECO_DIR)/logs/$(1).log | tail -25; \
	    echo "[eco] $(1) failed, log in $(ECO_DIR)/logs/$(1).log"; exit 1; \
	fi; \
	echo "[eco] $(1) done in $$(( $$(date +%s) - start )) s"
endef

# ------------------------------------------------------------------
# Apply and route
# ------------------------------------------------------------------

# The start is checked against the release's fingerprint first. These
# target variables pass down to fingerprint-check.
eco-apply: FINGERPRINT_DB  = $(ECO_START)
eco-apply: FINGERPRINT_GDS = $(basename $(ECO_START)).gds
eco-apply: $(if $(filter 1,$(ECO_FINGERPRINT)),fingerprint-check)
	@test -r $(ECO_CHANGES) || { echo "[eco] no change list $(ECO_CHANGES)"; exit 1; }
	$(call eco_step,apply,$(ECO_ENV) $(OPENROAD) eco/eco_apply.tcl)
	@sed -n '/^gate /,/^$$/p' $(ECO_DIR)/eco_apply.txt

# only the ECO's nets are routed, the rest kept as an obstruction, and
# the new wiring goes into the patched DEF and then its database
eco-route: eco-apply
	$(call eco_step,route,$(ECO_ENV) $(OPENROAD) eco/eco_route.tcl)
	$(call eco_step,splice,$(ECO_ENV) tclsh eco/eco_splice.tcl)
	$(call eco_step,final,$(ECO_ENV) $(OPENROAD) eco/eco_final.tcl)
	$(call eco_step,frozen-except,$(ECO_ENV) tclsh eco/frozen_except.tcl)
	$(call eco_step,gds,klayout -zz -r flow/gds.py -rd def_file=$(ECO_DIR)/9_eco.def \
	    -rd gds=$(ECO_DIR)/9_eco.gds -rd tech=$(TECH_DIR) -rd platform=$(PLATFORM))
	@sed -n '/^nets_rerouted/,$$p' $(ECO_DIR)/eco_route.txt

# ------------------------------------------------------------------
# Timing of the start and the ECO
# ------------------------------------------------------------------

# read as they stand, so the target never starts the ECO
eco-timing:
	env ECO_DIR=$(ECO_DIR) ECO_START=$(ECO_START) ECO_START_SPEF=$(ECO_START_SPEF) \
	    tclsh eco/eco_timing.tcl

# ------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------

# each bad change list and start must stop eco-apply and name its fault
eco-apply-bad:
	env ECO_DIR=$(ECO_DIR) ECO_START=$(ECO_START) ECO_MAKE="$(MAKE) -f $(firstword $(MAKEFILE_LIST))" \
	    tclsh eco/eco_bad.tcl

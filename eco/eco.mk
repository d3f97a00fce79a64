# ------------------------------------------------------------------
# eco.mk   Patched RTL, its spare-cell change list and proof
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# ECO variables
# ------------------------------------------------------------------

ECO_DIR     ?= build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_STAMPS  := $(ECO_DIR)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SPARE   := $(ECO_DIR)/spare_lib

# the release 1.2 netlist whose instances the change list names
ECO_BASE    ?= $(OUT_DIR)/1_synth.v

ECO_CONE_TOOLS := eco/spare_lib.tcl eco/netlist_json.tcl eco/synth_cone.tcl eco/changes.py
ECO_SOURCES    := $(wildcard rtl/*.sv tb/*.sv model/*.sv)

.PHONY: eco-synth eco-changes eco-check eco-changes-bad eco-cone-cells

# ------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------

$(ECO_STAMPS)/synth.sum: $(STAMPS)/tech.sum FORCE
	@$(STAMP) $@ $< -design $(DESIGN_JSON) $(ECO_SOURCES) $(ECO_PATCHES) flow/synth.tcl eco/eco.mk \
	    -value $(SYNTH_PERIOD_PS)

$(ECO_STAMPS)/rtl.sum: $(ECO_DIR)/1_synth.v FORCE
	@$(STAMP) $@ -design $(ECO_DIR)/design.json eco/rtl_json.tcl $(STAMPS)/tech.sum

$(ECO_STAMPS)/changes.sum: $(ECO_DIR)/1_synth.v FORCE
	@$(STAMP) $@ $< $(ECO_BASE) $(ECO_CONE_TOOLS) $(STAMPS)/tech.sum

# ------------------------------------------------------------------
# Patched RTL and its netlist
# ------------------------------------------------------------------

# A patch that does not apply exactly, without fuzz, stops the build.
eco-synth: $(ECO_DIR)/1_synth.v
$(ECO_DIR)/1_synth.v: LOGS := $(ECO_DIR)/logs
$(ECO_DIR)/1_synth.v: $(ECO_STAMPS)/synth.sum | $(TECH_DIR)/asap7_tech_m7.lef
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC) $(ECO_DIR)/reports
	@cp -r rtl tb model design.json $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "[eco] applying $$patch"; \
	    patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -s -d $(ECO_SRC) -i $(CURDIR)/$$patch || exit 1; \
	done
	@sed -E 's#"((rtl|tb|model)/[^"]*)"#"$(ECO_SRC)/\1"#g' $(DESIGN_JSON) > $(ECO_DIR)/design.json
	$(call run_stage,eco-synth,env DESIGN_JSON=$(ECO_DIR)/design.json OUT_DIR=$(ECO_DIR) \
	    TECH_DIR=$(TECH_DIR) $(YOSYS) -c flow/synth.tcl)

# ------------------------------------------------------------------
# Change list
# ------------------------------------------------------------------

# The cone of the changed pins is cut from the patched netlist, mapped
# onto the spare kinds alone and named after the release 1.2 netlist.
eco-changes: $(ECO_DIR)/changes.txt
$(ECO_DIR)/changes.txt: LOGS := $(ECO_DIR)/logs
$(ECO_DIR)/changes.txt: $(ECO_STAMPS)/changes.sum
	@mkdir -p $(ECO_DIR)/cone
	$(call run_stage,eco-spare-lib,tclsh eco/spare_lib.tcl $(TECH_DIR) $(ECO_SPARE))
	$(call run_stage,eco-json,env NETLIST=$(ECO_DIR)/1_synth.v JSON=$(ECO_DIR)/reference.json \
	    TECH_DIR=$(TECH_DIR) $(YOSYS) -c eco/netlist_json.tcl)
	$(call run_stage,eco-base-json,env NETLIST=$(ECO_BASE) JSON=$(ECO_DIR)/base.json \
	    TECH_DIR=$(TECH_DIR) $(YOSYS) -c eco/netlist_json.tcl)
	$(call run_stage,eco-cone,python3 eco/changes.py cone $(ECO_DIR)/reference.json $(ECO_DIR)/cone/cone.json)
	$(call run_stage,eco-cone-map,env CONE_JSON=$(ECO_DIR)/cone/cone.json SPARE_LIB=$(ECO_SPARE) \
	    CONE_OUT=$(ECO_DIR)/cone TECH_DIR=$(TECH_DIR) $(YOSYS) -c eco/synth_cone.tcl)
	$(call run_stage,eco-changes,python3 eco/changes.py list $(ECO_DIR)/cone/cone_mapped.json \
	    $(ECO_DIR)/base.json $@.tmp)
	@mv $@.tmp $@
	@grep -c '^add ' $@ | xargs printf '[eco] %s gates in $@\n'

# ------------------------------------------------------------------
# Proof against the patched RTL
# ------------------------------------------------------------------

# generic netlist of the patched RTL, registers under their flow names
$(ECO_DIR)/rtl.json: LOGS := $(ECO_DIR)/logs
$(ECO_DIR)/rtl.json: $(ECO_STAMPS)/rtl.sum
	$(call run_stage,eco-rtl-json,env DESIGN_JSON=$(ECO_DIR)/design.json JSON=$@ TECH_DIR=$(TECH_DIR) \
	    $(YOSYS) -c eco/rtl_json.tcl)

ECO_CHECK_ENV := env ECO_DIR=$(ECO_DIR) TECH_DIR=$(TECH_DIR)

eco-check: $(ECO_DIR)/changes.txt $(ECO_DIR)/rtl.json
	@$(ECO_CHECK_ENV) tclsh eco/check_changes.tcl

# each list in tests/cases/eco_changes_bad*.txt must be refused
eco-changes-bad: $(ECO_DIR)/changes.txt $(ECO_DIR)/rtl.json
	@$(ECO_CHECK_ENV) tclsh eco/check_changes.tcl -bad

# ------------------------------------------------------------------
# Spare mix of the register file group
# ------------------------------------------------------------------

# lpm_regs alone, release 1.2 and patched, mapped onto the spare kinds,
# and the gates of each one's cone of the changed pins
eco-cone-cells: LOGS := $(ECO_DIR)/logs
eco-cone-cells: $(ECO_DIR)/changes.txt
	@for release in rel12 patched; do \
	    folder=$(ECO_DIR)/regs_$$release; rtl=$(CURDIR); \
	    if [ $$release = patched ]; then rtl=$(ECO_SRC); fi; \
	    mkdir -p $$folder/cone; \
	    env ECO_RTL=$$rtl SPARE_LIB=$(ECO_SPARE) ECO_OUT=$$folder TECH_DIR=$(TECH_DIR) \
	        $(YOSYS) -c eco/synth_spare.tcl > $$folder/synth.log 2>&1 || { echo "[eco] $$release failed, log in $$folder/synth.log"; exit 1; }; \
	    python3 eco/changes.py cone $$folder/lpm_regs.json $$folder/cone/cone.json --top lpm_regs || exit 1; \
	    env CONE_JSON=$$folder/cone/cone.json SPARE_LIB=$(ECO_SPARE) CONE_OUT=$$folder/cone TECH_DIR=$(TECH_DIR) \
	        $(YOSYS) -c eco/synth_cone.tcl > $$folder/cone.log 2>&1 || { echo "[eco] $$release cone failed, log in $$folder/cone.log"; exit 1; }; \
	done
	@python3 eco/changes.py count $(ECO_DIR)/regs_rel12/cone/cone_mapped.json \
	    $(ECO_DIR)/regs_patched/cone/cone_mapped.json $(ECO_DIR)/cone/cone_mapped.json

# ------------------------------------------------------------------
# Makefile   Build and check targets of lpm
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Flow variables
# ------------------------------------------------------------------

export FLOW_HOME    ?= /opt/orfs/flow
export TMPDIR       := /tmp
export FLOW_THREADS ?= 8
export TECH_DIR     := build/tech
export OUT_DIR      := build/flow
export DESIGN_JSON  ?= design.json

SYNTH_PERIOD_PS := 1000
export SYNTH_PERIOD_PS

# sign-off runs one session a mode and corner, six for the early check
SIGNOFF_JOBS ?= $(FLOW_THREADS)

PLATFORM   := $(FLOW_HOME)/platforms/asap7
KIT_INPUTS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/openRoad/make_tracks.tcl \
              $(PLATFORM)/setRC.tcl $(PLATFORM)/KLayout/asap7.lyt \
              $(PLATFORM)/lib/NLDM/fakeram_256x128.lib
FLOW_TCL   := flow/common.tcl flow/settings.tcl flow/checks.tcl
SDC        := constraints/lpm_func.sdc constraints/lpm_shift.sdc constraints/lpm_common.sdc

OPENROAD := openroad -no_init -exit

# Placement and the repairs give the same result only at the same thread
# count, so every stage runs at a fixed count, whatever FLOW_THREADS says;
# the count is part of each stage's stamp.
STAGE_THREADS := 8
ROUTE_THREADS := 12
STAGE_ROAD    := env FLOW_THREADS=$(STAGE_THREADS) $(OPENROAD)
ROUTE_ROAD    := env FLOW_THREADS=$(ROUTE_THREADS) $(OPENROAD)
YOSYS    := yosys
STAMP    := tclsh flow/stamp.tcl
STAMPS   := $(OUT_DIR)/stamps
LOGS     := $(OUT_DIR)/logs

# run a stage, keep its log, and show the end of it on failure
define run_stage
	@mkdir -p $(LOGS) $(OUT_DIR)/reports
	@echo "[flow] $(1)"
	@start=$$(date +%s); \
	if ! $(2) > $(LOGS)/$(1).log 2>&1; then \
	    grep -v 'STA-1212\|STA-1111\|STA-1140' $(LOGS)/$(1).log | tail -25; \
	    echo "[flow] $(1) failed, log in $(LOGS)/$(1).log"; exit 1; \
	fi; \
	echo "[flow] $(1) done in $$(( $$(date +%s) - start )) s"
endef


.PHONY: all flow tech synth floorplan pdn place scan cts grt route eco final gds place-check floorplan-check \
        ir place-reports image image-route image-window floorplan-check-bad place-check-bad route-fix-bad signoff-early signoff \
        ci ci-flow clean-flow FORCE

all: flow
flow: place

# ------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------

$(STAMPS)/tech.sum: FORCE
	@$(STAMP) $@ flow/tech.tcl flow/stamp.tcl $(KIT_INPUTS) $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_*)

$(STAMPS)/synth.sum: $(STAMPS)/tech.sum FORCE
	@$(STAMP) $@ $< -design $(DESIGN_JSON) flow/synth.tcl -value $(SYNTH_PERIOD_PS)

$(STAMPS)/floorplan.sum: $(OUT_DIR)/1_synth.v FORCE
	@$(STAMP) $@ $< $(OUT_DIR)/reports/synth_stat.txt flow/floorplan.tcl $(FLOW_TCL) $(SDC) -value $(STAGE_THREADS)

$(STAMPS)/pdn.sum: $(OUT_DIR)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/pdn.tcl $(FLOW_TCL) $(SDC) -value $(STAGE_THREADS)

$(STAMPS)/place.sum: $(OUT_DIR)/3_pdn.odb FORCE
	@$(STAMP) $@ $< flow/place.tcl flow/spares.tcl $(FLOW_TCL) $(SDC) -value $(STAGE_THREADS)

$(STAMPS)/scan.sum: $(OUT_DIR)/4_place.odb FORCE
	@$(STAMP) $@ $< flow/scan.tcl flow/scan_chains.tcl $(FLOW_TCL) $(SDC) -value $(STAGE_THREADS)

$(STAMPS)/cts.sum: $(OUT_DIR)/5_scan.odb FORCE
	@$(STAMP) $@ $< flow/cts.tcl flow/scan_chains.tcl $(FLOW_TCL) $(SDC) -value $(STAGE_THREADS)

$(STAMPS)/grt.sum: $(OUT_DIR)/6_cts.odb FORCE
	@$(STAMP) $@ $< flow/grt.tcl $(FLOW_TCL) $(SDC) -value $(STAGE_THREADS)

$(STAMPS)/route.sum: $(OUT_DIR)/7_1_grt.odb FORCE
	@$(STAMP) $@ $< flow/route.tcl flow/route_fix.tcl flow/route_fix_session.tcl $(FLOW_TCL) -value $(ROUTE_THREADS)

$(STAMPS)/eco.sum: $(OUT_DIR)/7_route.odb FORCE
	@$(STAMP) $@ $< flow/extract.tcl flow/eco.tcl flow/eco_apply.tcl $(FLOW_TCL) $(SDC) -value $(STAGE_THREADS)/$(ROUTE_THREADS)

$(STAMPS)/final.sum: $(OUT_DIR)/7_2_eco.odb FORCE
	@$(STAMP) $@ $< flow/final.tcl $(FLOW_TCL) $(SDC) -value $(STAGE_THREADS)

$(STAMPS)/gds.sum: $(OUT_DIR)/8_final.odb FORCE
	@$(STAMP) $@ $< $(OUT_DIR)/8_final.def flow/gds.py $(TECH_DIR)/asap7_m7.lyt

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

tech: $(TECH_DIR)/asap7_tech_m7.lef
$(TECH_DIR)/asap7_tech_m7.lef: $(STAMPS)/tech.sum
	$(call run_stage,tech,tclsh flow/tech.tcl $(TECH_DIR))

synth: $(OUT_DIR)/1_synth.v
# the stamp follows the kit by content, the order-only LEF makes tech run first
$(OUT_DIR)/1_synth.v: $(STAMPS)/synth.sum | $(TECH_DIR)/asap7_tech_m7.lef
	$(call run_stage,synth,$(YOSYS) -c flow/synth.tcl)

floorplan: $(OUT_DIR)/2_floorplan.odb
$(OUT_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call run_stage,floorplan,$(STAGE_ROAD) flow/floorplan.tcl)

pdn: $(OUT_DIR)/3_pdn.odb
$(OUT_DIR)/3_pdn.odb: $(STAMPS)/pdn.sum
	$(call run_stage,pdn,$(STAGE_ROAD) flow/pdn.tcl)

place: $(OUT_DIR)/4_place.odb
$(OUT_DIR)/4_place.odb: $(STAMPS)/place.sum
	$(call run_stage,place,$(STAGE_ROAD) flow/place.tcl)

scan: $(OUT_DIR)/5_scan.odb
$(OUT_DIR)/5_scan.odb: $(STAMPS)/scan.sum
	$(call run_stage,scan,$(STAGE_ROAD) flow/scan.tcl)

cts: $(OUT_DIR)/6_cts.odb
$(OUT_DIR)/6_cts.odb: $(STAMPS)/cts.sum
	$(call run_stage,cts,$(STAGE_ROAD) flow/cts.tcl)

grt: $(OUT_DIR)/7_1_grt.odb
$(OUT_DIR)/7_1_grt.odb: $(STAMPS)/grt.sum
	$(call run_stage,grt,$(STAGE_ROAD) flow/grt.tcl)

# markers left by detailed routing are rerouted
route: $(OUT_DIR)/7_route.odb
$(OUT_DIR)/7_route.odb: $(STAMPS)/route.sum
	$(call run_stage,route,$(ROUTE_ROAD) flow/route.tcl)
	$(call run_stage,route-fix,env FLOW_THREADS=$(ROUTE_THREADS) tclsh flow/route_fix.tcl)

# setup, hold, slew and input buffers on extracted parasitics; threshold
# swaps alone are listed and then made on the routed block by eco_apply
eco: $(OUT_DIR)/7_2_eco.odb
$(OUT_DIR)/7_2_eco.odb: $(STAMPS)/eco.sum
	$(call run_stage,extract,$(STAGE_ROAD) flow/extract.tcl)
	$(call run_stage,eco,$(ROUTE_ROAD) flow/eco.tcl)
	$(call run_stage,eco-apply,$(STAGE_ROAD) flow/eco_apply.tcl)

# the DEF and netlist are written with the database
final: $(OUT_DIR)/8_final.odb
$(OUT_DIR)/8_final.odb: $(STAMPS)/final.sum
	$(call run_stage,final,$(STAGE_ROAD) flow/final.tcl)

gds: $(OUT_DIR)/8_final.gds
$(OUT_DIR)/8_final.gds: $(STAMPS)/gds.sum
	$(call run_stage,gds,klayout -zz -r flow/gds.py -rd def_file=$(OUT_DIR)/8_final.def \
	    -rd gds=$@ -rd tech=$(TECH_DIR) -rd platform=$(PLATFORM))

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

place-check: $(OUT_DIR)/4_place.odb
	$(call run_stage,place-check,$(OPENROAD) flow/place_check.tcl)

floorplan-check: $(OUT_DIR)/5_scan.odb
	$(call run_stage,floorplan-check,$(OPENROAD) scripts/check_floorplan.tcl)

floorplan-check-bad: $(OUT_DIR)/5_scan.odb
	@tclsh flow/expect_failures.tcl floorplan

place-check-bad: $(OUT_DIR)/5_scan.odb
	@tclsh flow/expect_failures.tcl place

# the reroute stage must stop on each bad router report
route-fix-bad:
	@tclsh flow/route_fix.tcl -bad

# timing of the placed block with scan_en held low, for the RTL
place-reports: $(OUT_DIR)/4_place.odb
	$(call run_stage,place-reports,$(OPENROAD) flow/report.tcl)

ir: $(OUT_DIR)/4_place.odb
	$(call run_stage,ir,$(OPENROAD) flow/ir.tcl)

# the stitched database, since the shift SDC times the chains' ports
signoff-early: $(OUT_DIR)/5_scan.odb
	signoff run signoff/lpm.toml -j $(SIGNOFF_JOBS) --early $(OUT_DIR)/5_scan.odb --out $(OUT_DIR)/signoff_early

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# every group on the routed block, then the project's own scripts on it;
# each runs whatever the others give, and any failure fails the target
# SIGNOFF_ARGS=--record writes runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=
# The views come first, since sign-off compares the committed ones with them.
signoff: $(OUT_DIR)/8_final.gds
	status=0; $(MAKE) views || status=1; \
	signoff run signoff/lpm.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) floorplan-check CHECK_DB=$(OUT_DIR)/8_final.odb || status=1; \
	$(MAKE) fourstate || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) idle-power || status=1; \
	$(MAKE) reports || status=1; \
	$(MAKE) hold-buffers STAGE=8_final HOLD_BUFFERS_MAX=2500 || status=1; \
	$(MAKE) spares STAGE=8_final || status=1; \
	$(MAKE) layout-audit || status=1; \
	$(MAKE) fingerprint-check || status=1; \
	$(MAKE) eco-changes eco-route || status=1; \
	signoff run signoff/lpm_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco-timing || status=1; \
	exit $$status

# ------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------

image: $(OUT_DIR)/lpm_place.png
image-route: $(OUT_DIR)/lpm_route.png
$(OUT_DIR)/lpm_place.png: $(OUT_DIR)/4_place.odb flow/image.tcl flow/image.py
	$(call run_stage,image-def,$(OPENROAD) flow/image.tcl)
	$(call run_stage,image,klayout -zz -r flow/image.py -rd def_file=$(OUT_DIR)/image/4_place.def \
	    -rd png=$@ -rd tech=$(TECH_DIR) -rd platform=$(PLATFORM))

$(OUT_DIR)/lpm_route.png: $(OUT_DIR)/8_final.odb flow/image.py
	$(call run_stage,image-route,klayout -zz -r flow/image.py -rd def_file=$(OUT_DIR)/8_final.def \
	    -rd png=$@ -rd tech=$(TECH_DIR) -rd platform=$(PLATFORM) -rd routed=1)

# M1 to M4 of the final block in WINDOW=X0,Y0,X1,Y1 um, with a ring at MARKER=X,Y
image-window: $(OUT_DIR)/8_final.odb flow/image.py
	$(call run_stage,image-window,klayout -zz -r flow/image.py -rd def_file=$(OUT_DIR)/8_final.def \
	    -rd png=$(OUT_DIR)/lpm_window.png -rd tech=$(TECH_DIR) -rd platform=$(PLATFORM) \
	    -rd window=$(WINDOW) $(if $(MARKER),-rd marker=$(MARKER)))

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

# The flow through placement, then its checks side by side, two threads each
CHECKS := place-check floorplan-check floorplan-check-bad place-check-bad signoff-early place-reports \
          route-fix-bad spares-bad

ci-flow: flow scan
	$(MAKE) -j 5 FLOW_THREADS=2 SIGNOFF_JOBS=6 $(CHECKS)

ci:
	signoff run signoff/lpm.toml -j $(FLOW_THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) ci-flow

clean-flow:
	rm -rf $(OUT_DIR) $(TECH_DIR)

FORCE:

# ------------------------------------------------------------------
# Reset and scan simulations
# ------------------------------------------------------------------

.PHONY: fourstate fourstate-bad scan-shift scan-shift-bad

fourstate:
	tclsh scripts/fourstate/fourstate.tcl

fourstate-bad:
	tclsh scripts/fourstate/fourstate.tcl -bad

scan-shift: $(OUT_DIR)/5_scan.odb
	tclsh scripts/scan_shift/scan_shift.tcl

scan-shift-bad: $(OUT_DIR)/5_scan.odb
	tclsh scripts/scan_shift/scan_shift.tcl -bad

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

.PHONY: views views-bad

VIEWS_DIR   := build/views
VIEW_STAMPS := $(VIEWS_DIR)/stamps
VIEW_FILES  := $(addprefix $(VIEWS_DIR)/,lpm.lef lpm_SS.lib lpm_TT.lib lpm_FF.lib lpm.gds lpm.v lpm_physical.v \
                   lpm.spef lpm_func.sdc lpm_shift.sdc)
VIEW_CHECKS := abstract netlist physical sdc_func sdc_shift gds

# one thread a session, so that make -j 2 views runs two at once
define run_view
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "[views] $(1)"
	@start=$$(date +%s); \
	if ! env VIEWS_DIR=$(VIEWS_DIR) FLOW_THREADS=1 $(2) $(OPENROAD) flow/views.tcl \
	        > $(VIEWS_DIR)/logs/$(1).log 2>&1; then \
	    grep -v 'STA-1212\|STA-1111\|STA-1140' $(VIEWS_DIR)/logs/$(1).log | tail -25; \
	    echo "[views] $(1) failed, log in $(VIEWS_DIR)/logs/$(1).log"; exit 1; \
	fi; \
	echo "[views] $(1) done in $$(( $$(date +%s) - start )) s"
endef

# the command that checks part $(1) of the views in folder $(2)
view_check = $(if $(filter gds,$(1)), \
    klayout -zz -r scripts/views/gds.py -rd folder=$(2) -rd lyp=$(PLATFORM)/KLayout/asap7.lyp, \
    env VIEWS_DIR=$(VIEWS_DIR) VIEWS_STEP=check VIEWS_PART=$(1) VIEWS_CHECK=$(2) FLOW_THREADS=1 \
        $(OPENROAD) flow/views.tcl)

# The stamps hash the routed block's files without naming them as targets,
# so that asking for a view never starts the flow.
$(VIEW_STAMPS)/lef.sum $(VIEW_STAMPS)/netlist.sum: FORCE
	@$(STAMP) $@ $(OUT_DIR)/8_final.odb flow/views.tcl flow/common.tcl

$(VIEW_STAMPS)/lib.sum: FORCE
	@$(STAMP) $@ $(OUT_DIR)/8_final.odb $(OUT_DIR)/8_final.spef flow/views.tcl flow/common.tcl $(SDC) \
	    $(wildcard $(TECH_DIR)/lib/*.lib)

$(VIEW_STAMPS)/gds.sum: FORCE
	@$(STAMP) $@ $(OUT_DIR)/8_final.gds

$(VIEW_STAMPS)/spef.sum: FORCE
	@$(STAMP) $@ $(OUT_DIR)/8_final.spef

$(VIEWS_DIR)/lpm.lef: $(VIEW_STAMPS)/lef.sum
	$(call run_view,lef,VIEWS_STEP=lef)

# the driver slews at the inputs first, then the model without the drivers
$(VIEWS_DIR)/slews_%.tcl: $(VIEW_STAMPS)/lib.sum
	$(call run_view,slews_$*,VIEWS_STEP=slews VIEWS_CORNER=$*)

$(VIEWS_DIR)/lpm_%.lib: $(VIEWS_DIR)/slews_%.tcl
	$(call run_view,lib_$*,VIEWS_STEP=lib VIEWS_CORNER=$*)

.SECONDARY: $(VIEWS_DIR)/slews_SS.tcl $(VIEWS_DIR)/slews_TT.tcl $(VIEWS_DIR)/slews_FF.tcl

$(VIEWS_DIR)/lpm.v $(VIEWS_DIR)/lpm_physical.v &: $(VIEW_STAMPS)/netlist.sum
	$(call run_view,netlist,VIEWS_STEP=netlist)

# one extraction serves every corner, since the kit has a single RC corner
$(VIEWS_DIR)/lpm.spef: $(VIEW_STAMPS)/spef.sum
	@cp $(OUT_DIR)/8_final.spef $@.tmp && mv $@.tmp $@

$(VIEWS_DIR)/lpm.gds: $(VIEW_STAMPS)/gds.sum
	@cp $(OUT_DIR)/8_final.gds $@.tmp && mv $@.tmp $@

# with what check_setup gives for the project's SDC, for the check
$(VIEWS_DIR)/lpm_%.sdc $(VIEWS_DIR)/reference/lpm_%.check_setup: $(VIEW_STAMPS)/lib.sum
	$(call run_view,sdc_$*,VIEWS_STEP=sdc VIEWS_MODE=$*)

# Every part is checked, side by side under make -j, and each records
# its exit code; views fails after all of them if any failed.
VIEW_CHECK_TARGETS := $(addprefix views-check-,$(VIEW_CHECKS))
.PHONY: $(VIEW_CHECK_TARGETS)

$(VIEW_CHECK_TARGETS): views-check-%: $(VIEW_FILES)
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "[views] check $*"
	@start=$$(date +%s); \
	$(call view_check,$*,$(VIEWS_DIR)) > $(VIEWS_DIR)/logs/check_$*.log 2>&1; \
	echo $$? > $(VIEWS_DIR)/logs/check_$*.code; \
	echo "[views] check $* done in $$(( $$(date +%s) - start )) s"

views: $(VIEW_CHECK_TARGETS)
	@status=0; \
	for part in $(VIEW_CHECKS); do \
	    log=$(VIEWS_DIR)/logs/check_$$part.log; \
	    grep -h '^check: \|^FAIL: ' $$log | sed 's/^check: //'; \
	    if [ "$$(cat $(VIEWS_DIR)/logs/check_$$part.code)" != 0 ]; then \
	        grep -q '^FAIL: ' $$log || tail -5 $$log; \
	        echo "[views] check $$part failed, log in $$log"; status=1; \
	    fi; \
	done; \
	exit $$status

# The check must refuse every faulty copy and name the fault. Each case
# is fault:part:word, the word being one that the FAIL line must hold.
VIEW_FAULTS := port:abstract:rsp_hit supply:abstract:VSS empty:abstract:lpm_FF.lib pins:abstract:VDD \
               filler:netlist:FILLER spef:netlist:rsp_hit physical:physical:lacks sdc:sdc_func:rsp_hit \
               scan_en:sdc_shift:port gds_layer:gds:M8 gds_top:gds:lpm_top

views-bad: $(VIEW_FILES)
	$(call run_view,damage,VIEWS_STEP=damage)
	@klayout -zz -r scripts/views/gds.py -rd folder=$(VIEWS_DIR) -rd lyp=$(PLATFORM)/KLayout/asap7.lyp \
	    -rd damage=1 > $(VIEWS_DIR)/logs/damage_gds.log 2>&1 || \
	    { tail -5 $(VIEWS_DIR)/logs/damage_gds.log; exit 1; }
	@status=0; \
	for case in $(VIEW_FAULTS); do \
	    fault=$${case%%:*}; rest=$${case#*:}; part=$${rest%%:*}; word=$${rest#*:}; \
	    folder=$(VIEWS_DIR)/bad_$$fault; log=$(VIEWS_DIR)/logs/check_bad_$$fault.log; \
	    start=$$(date +%s); \
	    if [ $$part = gds ]; then \
	        klayout -zz -r scripts/views/gds.py -rd folder=$$folder -rd lyp=$(PLATFORM)/KLayout/asap7.lyp \
	            > $$log 2>&1; code=$$?; \
	    else \
	        env VIEWS_DIR=$(VIEWS_DIR) VIEWS_STEP=check VIEWS_PART=$$part VIEWS_CHECK=$$folder FLOW_THREADS=1 \
	            $(OPENROAD) flow/views.tcl > $$log 2>&1; code=$$?; \
	    fi; \
	    seconds=$$(( $$(date +%s) - start )); \
	    if [ $$code = 0 ]; then \
	        echo "[views] the $$part check passed bad_$$fault, log in $$log"; status=1; \
	    elif ! grep -q "^FAIL: .*$$word" $$log; then \
	        echo "[views] the $$part check failed on bad_$$fault without naming $$word, log in $$log"; status=1; \
	    else \
	        echo "[views] bad_$$fault refused by the $$part check in $$seconds s:"; \
	        grep "^FAIL: .*$$word" $$log | head -1; \
	    fi; \
	done; \
	if [ $$status = 0 ]; then echo "[views] the check refused every faulty copy"; fi; \
	exit $$status

# ------------------------------------------------------------------
# Reports of the routed block
# ------------------------------------------------------------------

.PHONY: reports reports-bad

# the default output folder of 'signoff run signoff/lpm.toml'
SIGNOFF_DIR ?= build/signoff/lpm
REPORTS_DIR := build/reports

# Timing by mode and corner, the IR drop and pin currents of the sign-off
# run, and the idle power summary, which is simulated again only when it
# is missing or older than its inputs. The routed block is read as it
# stands, so the target never starts the flow. Each report is made
# whatever the others give, and any failure fails the target.
reports:
	@mkdir -p $(REPORTS_DIR)
	@start=$$(date +%s); status=0; \
	echo "[reports] timing"; \
	env REPORTS_DIR=$(REPORTS_DIR) tclsh scripts/reports/timing.tcl || status=1; \
	echo "[reports] ir"; \
	python3 scripts/strap_currents.py --def $(OUT_DIR)/8_final.def --odb $(OUT_DIR)/8_final.odb \
	    --signoff $(SIGNOFF_DIR) --out $(REPORTS_DIR)/ir.txt || status=1; \
	echo "[reports] idle power"; \
	env REPORTS_DIR=$(REPORTS_DIR) tclsh scripts/reports/idle_power.tcl || status=1; \
	echo "[reports] done in $$(( $$(date +%s) - start )) s, reports in $(REPORTS_DIR)"; \
	exit $$status

reports-bad:
	@status=0; \
	tclsh scripts/reports/timing.tcl -bad || status=1; \
	python3 scripts/strap_currents.py --def $(OUT_DIR)/8_final.def --odb $(OUT_DIR)/8_final.odb \
	    --signoff $(SIGNOFF_DIR) --bad || status=1; \
	tclsh scripts/reports/idle_power.tcl -bad || status=1; \
	exit $$status

# ------------------------------------------------------------------
# Idle power
# ------------------------------------------------------------------

.PHONY: idle-power idle-power-bad

# The routed netlist and parasitics are read as they stand, so that the
# check never starts the flow. A missing or stale file fails it.
idle-power:
	tclsh scripts/idle_power/idle_power.tcl

idle-power-bad:
	tclsh scripts/idle_power/idle_power.tcl -bad

# ------------------------------------------------------------------
# Clock tree report
# ------------------------------------------------------------------

.PHONY: clock-report clock-report-bad

# Arrivals by sink group at SS, TT and FF, one session a corner. The
# routed block is read with its SPEF; STAGE=6_cts, 7_1_grt or 7_route
# reads that stage with the flow's estimated parasitics instead.
STAGE ?= 8_final
clock-report:
	tclsh scripts/clock_report/clock_report.tcl $(STAGE)

clock-report-bad:
	tclsh scripts/clock_report/clock_report.tcl -bad

# ------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------

.PHONY: hold-buffers hold-buffers-bad

# Hold buffers of STAGE by the kind of endpoint they lead to, read from
# the stage's database in OUT_DIR; the total must equal the flow's cell
# report. The table goes to HOLD_BUFFERS_DIR. The bad target passes only
# when every bad input is refused for its own reason.
HOLD_BUFFERS_DIR ?= $(REPORTS_DIR)

hold-buffers:
	env HOLD_BUFFERS_DIR=$(HOLD_BUFFERS_DIR) $(if $(HOLD_BUFFERS_MAX),HOLD_BUFFERS_MAX=$(HOLD_BUFFERS_MAX)) \
	    tclsh scripts/hold_buffers/hold_buffers.tcl $(STAGE)

hold-buffers-bad:
	env HOLD_BUFFERS_DIR=$(HOLD_BUFFERS_DIR) tclsh scripts/hold_buffers/hold_buffers.tcl -bad

# ------------------------------------------------------------------
# Hold shift
# ------------------------------------------------------------------

.PHONY: hold-shift hold-shift-bad

# Hold slack that detailed routing takes from global route, by endpoint
# class, at SS, TT and FF in func and shift mode. GRT and ROUTE name the
# two stages without their suffix, with the SPEF beside ROUTE's database.
# The table goes to HOLD_SHIFT_DIR. The bad target passes only when
# every bad input is refused for its own reason.
GRT            ?= $(OUT_DIR)/7_1_grt
ROUTE          ?= $(OUT_DIR)/7_route
HOLD_SHIFT_DIR ?= $(REPORTS_DIR)/hold_shift

hold-shift:
	env HOLD_SHIFT_DIR=$(HOLD_SHIFT_DIR) tclsh scripts/hold_shift/hold_shift.tcl $(GRT) $(ROUTE)

hold-shift-bad:
	env HOLD_SHIFT_DIR=$(HOLD_SHIFT_DIR) tclsh scripts/hold_shift/hold_shift.tcl -bad $(GRT) $(ROUTE)

# ------------------------------------------------------------------
# Spare cells, base-layer fingerprint, layout audit and ECO
# ------------------------------------------------------------------

include scripts/spares/spares.mk
include eco/eco.mk
include scripts/fingerprint/fingerprint.mk
include eco/physical.mk
include scripts/layout_audit/layout_audit.mk

DESIGN := nipissing_rpt
BUILD ?= build
OUT := $(BUILD)/$(DESIGN)
SIGNOFF_OUT ?= $(BUILD)/signoff-runs

MERGE_DEPTH ?= 16
CORE_ROWS ?=
NUM_THREADS ?= 4
DESIGN_JSON ?= design.json

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# The final revision's build passes the base's power-grid database, whose
# outline, pins and macro placement its floorplan and pin stages copy.
FROZEN_DB ?=
# The final revision's build ends its global placement at this overflow (flow/place.tcl).
PLACE_OVERFLOW ?=
# The final revision's build gives the global-route stage's first route this many congestion iterations (flow/grt.tcl).
GRT_REPAIR_ITERATIONS ?=

# rx_clk and tx_clk's period for synthesis and the layout (constraints/periods.sdc);
# unset, 8.695 ns. The final revision's layout closes at 8.0 ns (FINAL_PERIOD).
RPT_PERIOD ?=
PERIOD_SETTING := $(if $(RPT_PERIOD), RPT_PERIOD=$(RPT_PERIOD))

export FLOW_OUT := $(OUT)
export MERGE_DEPTH CORE_ROWS NUM_THREADS RTL_FILES FROZEN_DB PLACE_OVERFLOW GRT_REPAIR_ITERATIONS RPT_PERIOD

YOSYS ?= yosys
OPENROAD ?= openroad

# Runs one OpenROAD script with its log under logs/, and shows the log's end on
# failure. A Tcl error reaches only the standard output, not the log (the a1
# trial's fix stage exited 1 with no message), so that is kept beside the log.
define openroad
	$(OPENROAD) -no_init -no_splash -exit -threads $(NUM_THREADS) -log $(OUT)/logs/$(1).log $(2) >$(OUT)/logs/$(1).out \
	  || { tail -n 30 $(OUT)/logs/$(1).log; echo "--- $(OUT)/logs/$(1).out:"; tail -n 5 $(OUT)/logs/$(1).out; exit 1; }
endef

FLOW_COMMON := flow/config.tcl flow/setup.tcl
SDC_FILES := $(wildcard constraints/*.sdc)

.PHONY: all synth floorplan pins scan pdn place chains flow cts grt grt-trial route eco fix fill final layout checks \
        check-constraints check-constraints-bad check-floorplan check-floorplan-bad check-final check-final-bad clock-report signoff \
        clock-report-bad signoff-early signoff-ci ci clean views power-sources power-report power-report-bad compare-frozen \
        compare-frozen-bad unit FORCE
.DELETE_ON_ERROR:

all: flow

# STAGE INPUTS
# A stage reruns when the content of its inputs changes, not their dates: each
# stamp lists the hashes and settings that the stage reads, and is rewritten
# only when that list differs.
define stamp
	@mkdir -p $(OUT)/stamps $(OUT)/logs $(OUT)/reports
	@{ echo $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(OUT)/stamps/synth: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl flow/abc.script $(FLOW_COMMON) $(DESIGN_JSON),"MERGE_DEPTH=$(MERGE_DEPTH)$(PERIOD_SETTING) $$($(YOSYS) -V)")

$(OUT)/stamps/floorplan: $(OUT)/1_synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl $(FROZEN_DB) $(FLOW_COMMON),"CORE_ROWS=$(CORE_ROWS) $$($(OPENROAD) -version)")

$(OUT)/stamps/pins: $(OUT)/2_floorplan.odb FORCE
	$(call stamp,$< flow/pins.tcl $(FROZEN_DB) $(FLOW_COMMON),"$$($(OPENROAD) -version)")

$(OUT)/stamps/scan: $(OUT)/3_pins.odb FORCE
	$(call stamp,$< flow/scan.tcl $(FLOW_COMMON),"$$($(OPENROAD) -version)")

$(OUT)/stamps/pdn: $(OUT)/4_scan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(FLOW_COMMON),"$$($(OPENROAD) -version)")

$(OUT)/stamps/place: $(OUT)/5_pdn.odb FORCE
	$(call stamp,$< flow/place.tcl $(SDC_FILES) $(FLOW_COMMON),"NUM_THREADS=$(NUM_THREADS)$(PERIOD_SETTING)$(if $(PLACE_OVERFLOW), PLACE_OVERFLOW=$(PLACE_OVERFLOW)) $$($(OPENROAD) -version)")

$(OUT)/stamps/chains: $(OUT)/6_place.odb FORCE
	$(call stamp,$< flow/scan.tcl flow/report.tcl $(SDC_FILES) $(FLOW_COMMON),"$$($(OPENROAD) -version)")

$(OUT)/stamps/cts: $(OUT)/7_scan.odb FORCE
	$(call stamp,$< flow/cts.tcl flow/clock_groups.tcl $(SDC_FILES) $(FLOW_COMMON),"NUM_THREADS=$(NUM_THREADS)$(PERIOD_SETTING) $$($(OPENROAD) -version)")

$(OUT)/stamps/grt: $(OUT)/8_cts.odb FORCE
	$(call stamp,$< flow/grt.tcl scripts/congestion_summary.tcl $(SDC_FILES) $(FLOW_COMMON),"NUM_THREADS=$(NUM_THREADS)$(PERIOD_SETTING)$(if $(GRT_REPAIR_ITERATIONS), GRT_REPAIR_ITERATIONS=$(GRT_REPAIR_ITERATIONS)) $$($(OPENROAD) -version)")

$(OUT)/stamps/route: $(OUT)/9_grt.odb FORCE
	$(call stamp,$< flow/route.tcl $(SDC_FILES) $(FLOW_COMMON),"NUM_THREADS=$(NUM_THREADS)$(PERIOD_SETTING) $$($(OPENROAD) -version)")

$(OUT)/stamps/eco: $(OUT)/10_route.odb FORCE
	$(call stamp,$< flow/eco.tcl flow/incremental_route.tcl flow/clock_groups.tcl flow/parasitics.tcl $(SDC_FILES) $(FLOW_COMMON),"NUM_THREADS=$(NUM_THREADS)$(PERIOD_SETTING) $$($(OPENROAD) -version)")

$(OUT)/stamps/fix: $(OUT)/10_eco.odb FORCE
	$(call stamp,$< flow/eco_fix.tcl flow/incremental_route.tcl flow/parasitics.tcl $(SDC_FILES) $(FLOW_COMMON),"NUM_THREADS=$(NUM_THREADS)$(PERIOD_SETTING)$(if $(filter-out 2,$(FIX_ROUNDS)), FIX_ROUNDS=$(FIX_ROUNDS)) $$($(OPENROAD) -version)")

$(OUT)/stamps/fill: $(OUT)/10_fix.odb FORCE
	$(call stamp,$< flow/fill.tcl $(FLOW_COMMON),"$$($(OPENROAD) -version)")

$(OUT)/stamps/final: $(OUT)/11_fill.odb FORCE
	$(call stamp,$< flow/final.tcl $(FLOW_COMMON),"$$($(OPENROAD) -version) $$(klayout -v)")

# STAGES
$(OUT)/1_synth.v: $(OUT)/stamps/synth
	$(YOSYS) -q -l $(OUT)/logs/1_synth.log -c flow/synth.tcl

$(OUT)/2_floorplan.odb: $(OUT)/stamps/floorplan
	$(call openroad,2_floorplan,flow/floorplan.tcl)

$(OUT)/3_pins.odb: $(OUT)/stamps/pins
	FLOW_DB=$(OUT)/2_floorplan.odb $(call openroad,3_pins,flow/pins.tcl)

$(OUT)/4_scan.odb: $(OUT)/stamps/scan
	FLOW_DB=$(OUT)/3_pins.odb SCAN_STEP=replace $(call openroad,4_scan,flow/scan.tcl)

$(OUT)/5_pdn.odb: $(OUT)/stamps/pdn
	FLOW_DB=$(OUT)/4_scan.odb $(call openroad,5_pdn,flow/pdn.tcl)

$(OUT)/6_place.odb: $(OUT)/stamps/place
	FLOW_DB=$(OUT)/5_pdn.odb $(call openroad,6_place,flow/place.tcl)

$(OUT)/7_scan.odb: $(OUT)/stamps/chains
	FLOW_DB=$(OUT)/6_place.odb SCAN_STEP=stitch $(call openroad,7_scan,flow/scan.tcl)
	FLOW_DB=$@ $(call openroad,7_report,flow/report.tcl)
	@cat $(OUT)/reports/place_summary.txt

$(OUT)/8_cts.odb: $(OUT)/stamps/cts
	FLOW_DB=$(OUT)/7_scan.odb $(call openroad,8_cts,flow/cts.tcl)

$(OUT)/9_grt.odb: $(OUT)/stamps/grt
	FLOW_DB=$(OUT)/8_cts.odb $(call openroad,9_grt,flow/grt.tcl)

$(OUT)/10_route.odb: $(OUT)/stamps/route
	FLOW_DB=$(OUT)/9_grt.odb $(call openroad,10_route,flow/route.tcl)

$(OUT)/10_eco.odb: $(OUT)/stamps/eco
	FLOW_DB=$(OUT)/10_route.odb $(call openroad,10_eco,flow/eco.tcl)

# The ECO's extraction writes the parasitics (eco_after_*.spef) that the
# fix stage reads with 10_eco.odb. The stage runs FIX_ROUNDS times (2 or 3),
# each round on the extraction of the one before. The final revision runs
# three: at 8.0 ns the second round's route of its new buffers left one path
# at -0.398 ns in final-16, and a third round sized up three cells on the
# extracted wires.
FIX_ROUNDS ?= 2
FIX_SECOND = $(if $(filter 3,$(FIX_ROUNDS)),10_fix2,10_fix)
$(OUT)/10_fix.odb: $(OUT)/stamps/fix
	FLOW_DB=$(OUT)/10_eco.odb FIX_IN=eco_after FIX_OUT=10_fix1 $(call openroad,10_fix1,flow/eco_fix.tcl)
	FLOW_DB=$(OUT)/10_fix1.odb FIX_IN=10_fix1_after FIX_OUT=$(FIX_SECOND) $(call openroad,$(FIX_SECOND),flow/eco_fix.tcl)
	$(if $(filter 3,$(FIX_ROUNDS)),FLOW_DB=$(OUT)/10_fix2.odb FIX_IN=10_fix2_after FIX_OUT=10_fix $(call openroad,10_fix,flow/eco_fix.tcl))

$(OUT)/11_fill.odb: $(OUT)/stamps/fill
	FLOW_DB=$(OUT)/10_fix.odb $(call openroad,11_fill,flow/fill.tcl)

$(OUT)/final.odb: $(OUT)/stamps/final
	FLOW_DB=$(OUT)/11_fill.odb $(call openroad,12_final,flow/final.tcl)

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
pins: $(OUT)/3_pins.odb
scan: $(OUT)/4_scan.odb
pdn: $(OUT)/5_pdn.odb
place: $(OUT)/6_place.odb
chains: $(OUT)/7_scan.odb
flow: chains
cts: $(OUT)/8_cts.odb
grt: $(OUT)/9_grt.odb
route: $(OUT)/10_route.odb
eco: $(OUT)/10_eco.odb
fix: $(OUT)/10_fix.odb
fill: $(OUT)/11_fill.odb
final: $(OUT)/final.odb
layout: final

# Global route of a placed or clock-tree database with few congestion
# iterations, kept with its overflow: reports and log only, no database.
GRT_ITERATIONS ?= 0
TRIAL_DB ?= $(OUT)/8_cts.odb
grt-trial:
	@test -f $(TRIAL_DB) || { echo "grt-trial: no $(TRIAL_DB)"; exit 1; }
	FLOW_DB=$(TRIAL_DB) GRT_ITERATIONS=$(GRT_ITERATIONS) $(call openroad,grt_trial,flow/grt.tcl)
	@grep -A5 "^overflow " $(OUT)/logs/grt_trial.log

# HAND-OFF VIEWS
# Abstract, netlist, parasitics, constraints and timing models under views/.
# Each corner's timing model is written in a session of its own. A layout
# closed at another period (RPT_PERIOD, the final revision's 125 MHz grade)
# gets that bin's functional SDC too; the models are the 115 MHz mode's.
views: $(OUT)/final.odb
	rm -rf $(OUT)/views
	FLOW_DB=$< VIEWS_STEP=layout $(call openroad,views_layout,flow/views.tcl)
	FLOW_DB=$< VIEWS_STEP=sdc VIEWS_MODE=func $(call openroad,views_func,flow/views.tcl)
	FLOW_DB=$< VIEWS_STEP=sdc VIEWS_MODE=shift $(call openroad,views_shift,flow/views.tcl)
	if [ -n "$(RPT_PERIOD)" ]; then \
	  FLOW_DB=$< VIEWS_STEP=sdc VIEWS_MODE=func VIEWS_PERIOD=$(RPT_PERIOD) $(call openroad,views_func_grade,flow/views.tcl); fi
	FLOW_DB=$< VIEWS_STEP=model VIEWS_CORNER=slow $(call openroad,views_slow,flow/views.tcl)
	FLOW_DB=$< VIEWS_STEP=model VIEWS_CORNER=typ $(call openroad,views_typ,flow/views.tcl)
	FLOW_DB=$< VIEWS_STEP=model VIEWS_CORNER=fast $(call openroad,views_fast,flow/views.tcl)
	cp $(OUT)/final.gds $(OUT)/views/$(DESIGN).gds
	cp $(OUT)/final.odb $(OUT)/views/$(DESIGN).odb
	@ls -l $(OUT)/views

# IR FEED POINTS
# The grid is complete from the power grid stage on.
power-sources: $(OUT)/5_pdn.odb
	FLOW_DB=$< $(call openroad,power_sources,scripts/power_sources.tcl)
	@grep -h "feed points" $(OUT)/logs/power_sources.log

# FROZEN OUTLINE
# Die, core, rows, pins, macros and supply wires of OTHER_DB against BASE_DB.
OTHER_DB ?= $(OUT)/final.odb
compare-frozen:
	@test -f "$(BASE_DB)" || { echo "compare-frozen: no BASE_DB '$(BASE_DB)'"; exit 1; }
	@test -f "$(OTHER_DB)" || { echo "compare-frozen: no OTHER_DB '$(OTHER_DB)'"; exit 1; }
	@mkdir -p $(OUT)/logs
	BASE_DB=$(BASE_DB) OTHER_DB=$(OTHER_DB) $(call openroad,compare_frozen,scripts/compare_frozen.tcl)
	@tail -n 2 $(OUT)/logs/compare_frozen.log

# The comparison must reject a copy with one pin and one macro moved.
compare-frozen-bad: $(OUT)/5_pdn.odb
	FLOW_DB=$< $(call openroad,moved_pin,tests/cases/moved_pin.tcl)
	@if BASE_DB=$< OTHER_DB=$(OUT)/moved_pin.odb $(OPENROAD) -no_init -no_splash -exit \
	    -log $(OUT)/logs/compare_frozen_bad.log scripts/compare_frozen.tcl >/dev/null 2>&1; then \
	  echo "compare-frozen-bad: the moved pin and macro passed"; exit 1; \
	fi
	@for expected in "FROZEN FAIL" "pin fwd_valid" "macro u_lb0_ram0.u_macro"; do \
	  grep -q "$$expected" $(OUT)/logs/compare_frozen_bad.log \
	    || { echo "compare-frozen-bad: no '$$expected' in the report"; exit 1; }; \
	done
	@echo "compare-frozen-bad: the moved pin and macro were rejected"

# CHECKS
check-constraints: $(OUT)/7_scan.odb
	FLOW_DB=$< CHECK_MODE=func $(call openroad,check_func,scripts/check_constraints.tcl)
	FLOW_DB=$< CHECK_MODE=shift $(call openroad,check_shift,scripts/check_constraints.tcl)
	@grep -h "CONSTRAINTS" $(OUT)/logs/check_func.log $(OUT)/logs/check_shift.log

check-floorplan: $(OUT)/7_scan.odb
	FLOW_DB=$< $(call openroad,check_floorplan,scripts/check_floorplan.tcl)
	@grep -h "FLOORPLAN" $(OUT)/logs/check_floorplan.log

# The same targets on the routed layout, with utilization as sized at freeze.
check-final: $(OUT)/final.odb
	FLOW_DB=$< FLOORPLAN_STAGE=routed $(call openroad,check_final,scripts/check_floorplan.tcl)
	@grep -h "FLOORPLAN" $(OUT)/logs/check_final.log

# A routed layout with a fifth of its rows removed must fail on utilization.
check-final-bad: $(OUT)/final.odb
	@if FLOW_DB=$< FLOORPLAN_STAGE=routed FLOORPLAN_DAMAGE=tests/cases/cut_rows.tcl $(OPENROAD) -no_init -no_splash \
	    -exit -log $(OUT)/logs/check_final_bad.log scripts/check_floorplan.tcl >/dev/null 2>&1; then \
	  echo "check-final-bad: the layout with rows removed passed"; exit 1; \
	fi
	@grep -q "utilization .* outside" $(OUT)/logs/check_final_bad.log \
	  || { echo "check-final-bad: no utilization failure in the report"; exit 1; }
	@echo "check-final-bad: the layout with rows removed was rejected"

# The floorplan check must reject a database that breaks the targets.
check-floorplan-bad: $(OUT)/7_scan.odb
	@if FLOW_DB=$< FLOORPLAN_DAMAGE=tests/cases/bad_floorplan.tcl $(OPENROAD) -no_init -no_splash -exit \
	    -log $(OUT)/logs/check_floorplan_bad.log scripts/check_floorplan.tcl >/dev/null 2>&1; then \
	  echo "check-floorplan-bad: the damaged floorplan passed"; exit 1; \
	fi
	@for expected in "FLOORPLAN FAIL" "is R180" "port fwd_valid" "keep-out"; do \
	  grep -q "$$expected" $(OUT)/logs/check_floorplan_bad.log \
	    || { echo "check-floorplan-bad: no '$$expected' in the report"; exit 1; }; \
	done
	@echo "check-floorplan-bad: the damaged floorplan was rejected"

# The constraint check must reject an SDC that names a missing register, and
# one that leaves an input without a delay.
check-constraints-bad: $(OUT)/7_scan.odb
	@for case in unmatched:"lacks" unconstrained:"lc_valid has no input delay"; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  if FLOW_DB=$< CHECK_MODE=func CHECK_SDC=tests/cases/$$name.sdc $(OPENROAD) -no_init -no_splash -exit \
	      -log $(OUT)/logs/check_$$name.log scripts/check_constraints.tcl >/dev/null 2>&1; then \
	    echo "check-constraints-bad: $$name.sdc passed"; exit 1; \
	  fi; \
	  grep -q "$$expected" $(OUT)/logs/check_$$name.log \
	    || { echo "check-constraints-bad: no '$$expected' for $$name.sdc"; exit 1; }; \
	done
	@echo "check-constraints-bad: both damaged SDC files were rejected"

# Insertion and skew over every flop and SRAM clock pin, at both corners,
# on the clock tree stage unless another database is named. The database
# is taken as it is and not rebuilt.
CLOCK_DB ?= $(OUT)/8_cts.odb
clock-report:
	@test -f $(CLOCK_DB) || { echo "clock-report: no $(CLOCK_DB)"; exit 1; }
	@mkdir -p $(OUT)/logs
	@status=0; for corner in slow typ fast; do \
	  FLOW_DB=$(CLOCK_DB) CLOCK_CORNER=$$corner $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_THREADS) \
	    -log $(OUT)/logs/clock_$$corner.log scripts/clock_report.tcl >/dev/null || status=1; \
	  grep -h "^clock \|^  \|^CLOCK" $(OUT)/logs/clock_$$corner.log; \
	done; exit $$status

# The clock report must reject a tree against a skew limit of 0.01 ns.
clock-report-bad:
	@test -f $(CLOCK_DB) || { echo "clock-report-bad: no $(CLOCK_DB)"; exit 1; }
	@if FLOW_DB=$(CLOCK_DB) CLOCK_CORNER=slow CLOCK_SKEW_LIMIT=0.01 $(OPENROAD) -no_init -no_splash -exit \
	    -log $(OUT)/logs/clock_bad.log scripts/clock_report.tcl >/dev/null 2>&1; then \
	  echo "clock-report-bad: a skew limit of 0.01 ns passed"; exit 1; \
	fi
	@grep -q "CLOCK FAIL" $(OUT)/logs/clock_bad.log && grep -q "skew .* over 0.010 ns" $(OUT)/logs/clock_bad.log \
	  || { echo "clock-report-bad: no skew failure in the report"; exit 1; }
	@echo "clock-report-bad: the 0.01 ns skew limit was rejected"

# POWER BREAKDOWN
# Power by class, clock tree, unit, clock gate and buffer origin, on the
# workload activity of a whole sign-off run. The routed layout is read with
# that run's extracted parasitics; a database of an earlier stage, or one
# named without POWER_SPEF, gets the placement estimate. The database is
# taken as it is and not rebuilt.
POWER_DB ?= $(OUT)/final.odb
POWER_RUN ?= $(SIGNOFF_OUT)/full
POWER_ACTIVITY ?= $(POWER_RUN)/activity/activity.tcl
POWER_SPEF ?= $(if $(filter $(OUT)/final.odb,$(POWER_DB)),$(POWER_RUN)/parasitics/typ_1p20V_25C.spef)
POWER_LOG = power_$(basename $(notdir $(POWER_DB)))
power-report:
	@test -f $(POWER_DB) || { echo "power-report: no $(POWER_DB)"; exit 1; }
	@mkdir -p $(OUT)/logs
	POWER_DB=$(POWER_DB) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_SPEF=$(POWER_SPEF) \
	  $(call openroad,$(POWER_LOG),scripts/power_report.tcl)
	@grep -h "^POWER" $(OUT)/logs/$(POWER_LOG).log

# The report must stop on a workload that annotates no pin.
power-report-bad:
	@test -f $(POWER_DB) || { echo "power-report-bad: no $(POWER_DB)"; exit 1; }
	@mkdir -p $(OUT)/logs $(OUT)/power
	@: > $(OUT)/power/no_activity.tcl
	@if POWER_DB=$(POWER_DB) POWER_ACTIVITY=$(OUT)/power/no_activity.tcl POWER_SPEF= $(OPENROAD) -no_init -no_splash \
	    -exit -threads $(NUM_THREADS) -log $(OUT)/logs/power_bad.log scripts/power_report.tcl >/dev/null 2>&1; then \
	  echo "power-report-bad: a workload without activity passed"; exit 1; \
	fi
	@grep "^POWER FAIL" $(OUT)/logs/power_bad.log
	@grep -q "^POWER FAIL: annotated activity on 0.0%" $(OUT)/logs/power_bad.log \
	  || { echo "power-report-bad: no annotation failure in the report"; exit 1; }
	@echo "power-report-bad: the workload without activity was rejected"

checks: check-constraints check-constraints-bad check-floorplan check-floorplan-bad

# STRICTER ANTENNA REPORT
# The kit's antenna deck takes a gate as protected when a diode is anywhere
# on its net, also where only a higher metal joins the two, which is not
# yet built when the lower metal is etched. This copy, made at run time with
# the edits that the sign-off command's help gives, counts a diode only
# where the layers so far join it. A report, not part of sign-off: it fails
# only when the deck does not run or its database cannot be read.
KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS ?= $(OUT)/final.gds
.PHONY: antenna-strict
antenna-strict:
	@test -f $(ANTENNA_GDS) || { echo "antenna-strict: no $(ANTENNA_GDS)"; exit 1; }
	@mkdir -p $(OUT)/antenna
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $(KIT_DECKS)/antenna.drc > $(OUT)/antenna/strict.drc
	@cmp -s $(KIT_DECKS)/antenna.drc $(OUT)/antenna/strict.drc && { echo "antenna-strict: the deck was not changed"; exit 1; } || true
	rm -f $(OUT)/antenna/strict.lyrdb
	klayout -b -r $(OUT)/antenna/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(DESIGN) \
	  -rd report=$(abspath $(OUT)/antenna/strict.lyrdb) > $(OUT)/antenna/run.log 2>&1 \
	  || { tail -n 20 $(OUT)/antenna/run.log; exit 1; }
	python3 scripts/antenna_report.py $(OUT)/antenna/strict.lyrdb

# SIGN-OFF
SIGNOFF_JOBS ?= $(NUM_THREADS)
signoff-ci:
	signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci

signoff-early: $(OUT)/7_scan.odb
	signoff run signoff/$(DESIGN).toml -j $(NUM_THREADS) --early $< --out $(SIGNOFF_OUT)/early

# WHOLE SIGN-OFF
# Both revisions side by side (two jobs): for each, the layout to GDS and the
# hand-off views, every signoff check in both modes and at every corner, then
# the project's own checks on its final layout; then the frozen-outline
# comparison of the two. The final revision's layout copies the outline,
# pins and macro placement from the base's power-grid database, which is
# built first, so the two layouts then run together. Each check runs even
# when an earlier one fails, and the target fails if any did.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run's figures.
SIGNOFF_FLAGS ?=
OWN_CHECKS := xcheck xcheck-bad scan-shift scan-shift-bad clock-report clock-report-bad \
  check-final check-final-bad check-floorplan-bad compare-frozen-bad
.PHONY: base-signoff final-signoff-pdn-ready
final-signoff-pdn-ready:
	$(MAKE) --no-print-directory final-signoff PDN_READY=1

signoff:
	@$(MAKE) --no-print-directory pdn
	@status=0; \
	$(MAKE) --no-print-directory -j 2 -k base-signoff final-signoff-pdn-ready || status=1; \
	$(MAKE) --no-print-directory compare-frozen BASE_DB=$(OUT)/final.odb OTHER_DB=$(FINAL_OUT)/final.odb \
	  || { echo "signoff: compare-frozen failed"; status=1; }; \
	exit $$status

# RELEASE RUN
# One commit from an empty build folder to the verdict: make signoff with
# --record, refused on a build folder that holds anything or a checkout with
# changes, and failed if HEAD or a tracked file other than runs/signoff.csv
# changes before the end. A fix means a new release run at the fixed commit.
RELEASE_CHANGES = git status --porcelain --untracked-files=no -- . ':!runs/signoff.csv'
.PHONY: release
release:
	@test -z "$$(ls -A $(BUILD)/ 2>/dev/null)" || { echo "release: $(BUILD)/ is not empty"; exit 1; }
	@test -z "$$($(RELEASE_CHANGES))" || { echo "release: the checkout has changes"; $(RELEASE_CHANGES); exit 1; }
	@mkdir -p $(BUILD)/ && git rev-parse HEAD > $(BUILD)/release_commit.txt && echo "release: $$(cat $(BUILD)/release_commit.txt)"
	@status=0; \
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--record || status=1; \
	if [ "$$(git rev-parse HEAD)" != "$$(cat $(BUILD)/release_commit.txt)" ] || [ -n "$$($(RELEASE_CHANGES))" ]; then \
	  echo "release: the checkout moved or changed during the run"; status=1; fi; \
	echo "release: $$(cat $(BUILD)/release_commit.txt) $$([ $$status = 0 ] && echo passed || echo failed)"; exit $$status

base-signoff: final views
	@status=0; \
	signoff run signoff/$(DESIGN).toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full || status=1; \
	mkdir -p $(OUT)/views/reports; \
	cp -r $(SIGNOFF_OUT)/full/timing $(SIGNOFF_OUT)/full/ir $(SIGNOFF_OUT)/full/report.json $(OUT)/views/reports/ || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check CLOCK_DB=$(OUT)/final.odb || { echo "base-signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# CONTINUOUS INTEGRATION
# The checks run side by side with a fixed split of the 15 cores: the base's
# sign-off checks take 8 (lock, design, bench, coverage and mutants, the port
# cases counting as extra benches), the flow 4, and the final revision's
# lock, design and bench checks 2; the benches and the four-state check take
# one each, as does the mutant proofs' failing case, and the port cases of
# each revision four, which the flow mostly leaves free by then. The final
# revision's coverage and mutants run in its whole sign-off run (make
# signoff).
CI_CHECKS := signoff-ci final-signoff-ci unit final-unit xcheck xcheck-bad flow check-constraints check-constraints-bad \
  signoff-early check-floorplan check-floorplan-bad port-checks reject-alternate-sweep-64 final-port-checks \
  mutant-proofs-bad
.PHONY: ci-checks
ci:
	$(MAKE) --no-print-directory -j 6 ci-checks NUM_THREADS=4 SIGNOFF_JOBS=8 FINAL_CI_JOBS=2

ci-checks: $(CI_CHECKS)

clean:
	rm -rf $(OUT)

# FOUR-STATE CHECK
# Icarus with the kit's SRAM model and our clock-gate model: no control output
# may be unknown once the resets have acted, and leaving one reset out must fail.
XCHECK_OUT := $(BUILD)/xcheck
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
XCHECK_SOURCES := tests/xcheck/sg13g2_slgcp_1.v $(SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(RTL_FILES) tests/xcheck/nipissing_rpt_xcheck_tb.sv

.PHONY: xcheck xcheck-bad
$(XCHECK_OUT)/sim: $(XCHECK_SOURCES)
	@mkdir -p $(XCHECK_OUT)
	iverilog -g2012 -DFUNCTIONAL -o $@ -s nipissing_rpt_xcheck_tb $(XCHECK_SOURCES) 2> $(XCHECK_OUT)/compile.log \
	  || { cat $(XCHECK_OUT)/compile.log; exit 1; }

xcheck: $(XCHECK_OUT)/sim
	vvp -n $< > $(XCHECK_OUT)/run.log
	@tail -n 3 $(XCHECK_OUT)/run.log
	@grep -q "^XCHECK PASS" $(XCHECK_OUT)/run.log

xcheck-bad: $(XCHECK_OUT)/sim
	vvp -n $< +skip_reset=tx > $(XCHECK_OUT)/run_bad.log
	@grep -q "^XCHECK FAIL" $(XCHECK_OUT)/run_bad.log \
	  || { echo "xcheck-bad: a missing tx reset was not reported"; exit 1; }
	@echo "xcheck-bad: the missing tx reset was reported"

# MUTANT PROOFS
# The mutant slot_first never reset outlives every bench. Its proof states
# that it equals the RTL at the ports of rpt_tx_datapath: every output and
# register stays equal, and slot_first differs only while no slot is active
# and the re-framer holds no lock, where nothing reads it. On release 1.3's
# RTL the induction finished in about four minutes; with the line-length
# control's drop levels it has not finished within the time-out, so
# mutant-proofs and final-mutant-proofs fail and stay out of CI. The proof of
# the mutant underflow never reset, which does differ, must fail.
FORMAL_OUT := $(BUILD)/formal
FORMAL_TX := $(filter %/rpt_pkg.sv %/rpt_tx_datapath.sv %/rpt_line_timing.sv %/rpt_reframer.sv \
  %/rpt_tx_gather.sv %/rpt_crc_gen.sv %/rpt_lb_reader.sv %/rpt_clock_gate.sv %/rpt_sync.sv,$(RTL_FILES)) \
  tests/formal/sg13g2_slgcp_1.sv
FORMAL_TIMEOUT ?= 1800
TX_PROOF = python3 scripts/mutant_proof.py --top rpt_tx_datapath --assume "scan_en == 1'b0" --timeout $(FORMAL_TIMEOUT)

.PHONY: mutant-proofs mutant-proofs-bad
mutant-proofs:
	$(TX_PROOF) --module rpt_line_timing --delete "      slot_first <= 1'b0;" --register u_timing.slot_first \
	  --invariant "gold.u_timing.slot_first == mutant.u_timing.slot_first || !gold.u_timing.slot_active \
	  && !gold.u_timing.slot_last && !gold.u_reframer.lock_valid" --out $(FORMAL_OUT)/slot_first $(FORMAL_TX)

mutant-proofs-bad:
	@mkdir -p $(FORMAL_OUT)
	@if $(TX_PROOF) --depth 8 --module rpt_reframer --delete "      underflow <= 1'b0;" --register u_reframer.underflow \
	  --invariant "1'b1" --out $(FORMAL_OUT)/underflow \
	  $(FORMAL_TX) > $(FORMAL_OUT)/underflow.log 2>&1; then \
	  cat $(FORMAL_OUT)/underflow.log; echo "mutant-proofs-bad: the mutant underflow never reset was proved equal"; exit 1; fi
	@grep "PROOF FAIL: counterexample from reset" $(FORMAL_OUT)/underflow.log \
	  || { cat $(FORMAL_OUT)/underflow.log; echo "mutant-proofs-bad: the proof failed without a counterexample"; exit 1; }
	@echo "mutant-proofs-bad: the mutant underflow never reset was told apart from the RTL"

# UNIT BENCHES
# Every bench under tests/unit is built and run in turn with the kit's own cell
# and SRAM models. A bench that does not build, stops early or ends without its
# PASS line has failed, and the target fails if any bench did.
UNIT_OUT := $(BUILD)/unit
UNIT_BENCHES := $(sort $(wildcard tests/unit/*/*_tb.sv))
UNIT_TIMEOUT ?= 900
CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
UNIT_MODELS := $(CELL_VERILOG)/sg13g2_udp.v $(CELL_VERILOG)/sg13g2_stdcell.v \
  $(SRAM_VERILOG)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Icarus cannot elaborate the class and queue model of rpt_rx_datapath_tb, so
# that bench is built with Verilator. Its C++ is compiled without optimization
# because the run takes about a second and the optimized build a minute more.
UNIT_VERILATOR := rpt_rx_datapath_tb
VERILATOR_FLAGS := --binary --timing -j 2 -Wno-fatal -DFUNCTIONAL -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

unit:
	@test -n "$(UNIT_BENCHES)" || { echo "unit: no benches under tests/unit"; exit 1; }
	@failed=""; \
	for source in $(UNIT_BENCHES); do \
	  bench=$$(basename $$source .sv); \
	  out=$(UNIT_OUT)/$$bench; \
	  rm -f $$out/compile.log $$out/run.log; \
	  mkdir -p $$out; \
	  start=$$(date +%s); \
	  case " $(UNIT_VERILATOR) " in \
	    *" $$bench "*) \
	      tool=verilator; \
	      simulation=$$out/obj/sim; \
	      verilator $(VERILATOR_FLAGS) --top-module $$bench -Mdir $$out/obj -o sim \
	        $(UNIT_MODELS) $(RTL_FILES) $$source > $$out/compile.log 2>&1 ;; \
	    *) \
	      tool=icarus; \
	      simulation="vvp -n $$out/sim.vvp"; \
	      iverilog -g2012 -DFUNCTIONAL -o $$out/sim.vvp -s $$bench \
	        $(UNIT_MODELS) $(RTL_FILES) $$source > $$out/compile.log 2>&1 ;; \
	  esac; \
	  if [ $$? -ne 0 ]; then \
	    result=FAIL; note="  did not build, see $$out/compile.log"; \
	  elif ! timeout $(UNIT_TIMEOUT) $$simulation > $$out/run.log 2>&1; then \
	    result=FAIL; note="  simulation stopped, see $$out/run.log"; \
	  elif grep -Eq '^(TEST|BENCH) FAIL' $$out/run.log || ! grep -Eq '^(TEST|BENCH) PASS$$' $$out/run.log; then \
	    result=FAIL; note="  see $$out/run.log"; \
	  else \
	    result=PASS; note=""; \
	  fi; \
	  printf "%-4s %-20s %-9s %4d s%s\n" $$result $$bench $$tool $$(( $$(date +%s) - $$start )) "$$note"; \
	  [ $$result = PASS ] || failed="$$failed $$bench"; \
	done; \
	if [ -n "$$failed" ]; then echo "UNIT FAIL:$$failed"; exit 1; fi; \
	echo "UNIT PASS: $(words $(UNIT_BENCHES)) benches"

# SCAN SHIFT
# Icarus with cell models built from the Liberty file: a pseudo-random pattern
# through every chain of a stitched netlist, which must come out after exactly
# the length in the chain report. The netlist is taken as it is and not rebuilt.
SCAN_NETLIST ?= $(OUT)/final.v
SCAN_CHAINS ?= $(OUT)/reports/scan_chains.txt
SCAN_OUT := $(BUILD)/scan

.PHONY: scan-shift scan-shift-bad
scan-shift:
	python3 tests/scan/scan_shift.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_OUT)/pass

# Chain 6 made one flop short, with every flop still in the netlist, must fail.
scan-shift-bad:
	@mkdir -p $(SCAN_OUT)/bad
	python3 tests/cases/skip_scan_link.py $(SCAN_NETLIST) $(SCAN_CHAINS) 6 $(SCAN_OUT)/bad/netlist.v
	@if python3 tests/scan/scan_shift.py $(SCAN_OUT)/bad/netlist.v $(SCAN_CHAINS) $(SCAN_OUT)/bad \
	    > $(SCAN_OUT)/bad/run.log; then \
	  echo "scan-shift-bad: a chain one flop short passed"; exit 1; \
	fi
	@cat $(SCAN_OUT)/bad/run.log
	@grep -q "^chain 6 .*FAIL, pattern out after" $(SCAN_OUT)/bad/run.log \
	  && grep -q "^SCAN FAIL: chain 6 (" $(SCAN_OUT)/bad/run.log \
	  || { echo "scan-shift-bad: the short chain 6 was not reported"; exit 1; }
	@echo "scan-shift-bad: the short chain 6 was reported"

# SHORT RESET PULSES
# A listed miss, not part of CI: resets of 0.5 ns and of one and two cycles of
# their own clock, of each domain at sixteen phases of the other clocks and
# during a settings transfer, each followed by an access in the first cycle
# after it. The three domains run side by side from one build, and the target
# fails while any case does.
SHORT_OUT := $(BUILD)/short_reset
SHORT_DOMAINS := rx tx ring
.PHONY: short-reset
short-reset:
	@mkdir -p $(SHORT_OUT)
	verilator $(VERILATOR_FLAGS) --top-module short_reset_tb -Mdir $(SHORT_OUT)/obj -o sim \
	  $(UNIT_MODELS) $(RTL_FILES) tests/cases/short_reset_tb.sv > $(SHORT_OUT)/compile.log 2>&1 \
	  || { tail -n 20 $(SHORT_OUT)/compile.log; exit 1; }
	@for domain in $(SHORT_DOMAINS); do \
	  $(SHORT_OUT)/obj/sim +domain=$$domain > $(SHORT_OUT)/$$domain.log 2>&1 & \
	done; wait
	@cat $(foreach domain,$(SHORT_DOMAINS),$(SHORT_OUT)/$(domain).log) > $(SHORT_OUT)/run.log
	@grep "^case\|^summary" $(SHORT_OUT)/run.log
	@for domain in $(SHORT_DOMAINS); do tail -n 5 $(SHORT_OUT)/$$domain.log | grep -h "^SHORT RESET" \
	  || echo "SHORT RESET FAIL: the $$domain run ended without its verdict"; done \
	  | awk '/PASS/ { total += $$4; next } /of/ { failed += $$4; total += $$6; next } { print; broken = 1 } \
	    END { if (failed + broken == 0) print "SHORT RESET PASS: " total " cases"; \
	          else print "SHORT RESET FAIL: " failed " of " total " cases"; exit failed + broken > 0 }'

# PORT CASES
# One run of the port-level bench for each design defect found at the ports
# and for each rule that only the ports can check (reject list, order across
# buffers, video counts, settings while tx_clk stops), all from one build,
# four at a time. A run that stops or ends without its verdict has failed,
# and the target fails while any case does.
PORTS_OUT := $(BUILD)/ports
PORT_CASES := line_window line_offset shared_buffer_limit shared_buffer route_share route_order route_order_far \
  route_order_buffer1 route_order_reset route_order_sweep own_buffer reject_list reject_damaged reject_back_to_back \
  reject_back_to_back3 reject_alternate reject_alternate_short reject_rules reject_lane0 reject_reset \
  reject_lane3_lock reject_lane3_scan reject_two_streams reject_scan_damaged reject_scan_damaged2 \
  reject_scan_streams reject_flat_lane0 settings_at_line settings_tx_stopped merge_ready wait_count \
  line_drop_hold video_count_long video_count_buffer1
PORT_TIMEOUT ?= 300
.PHONY: port-checks
port-checks:
	@mkdir -p $(PORTS_OUT)
	verilator $(VERILATOR_FLAGS) -DPORTS_PROBE --top-module nipissing_rpt_ports_tb -Mdir $(PORTS_OUT)/obj -o sim \
	  $(UNIT_MODELS) $(RTL_FILES) tb/rpt_tb_pkg.sv tests/ports/nipissing_rpt_ports_tb.sv > $(PORTS_OUT)/compile.log 2>&1 \
	  || { tail -n 20 $(PORTS_OUT)/compile.log; exit 1; }
	@rm -f $(foreach name,$(PORT_CASES),$(PORTS_OUT)/$(name).log)
	@printf '%s\n' $(PORT_CASES) | xargs -P 4 -I NAME \
	  sh -c 'timeout $(PORT_TIMEOUT) $(PORTS_OUT)/obj/sim +case=NAME > $(PORTS_OUT)/NAME.log 2>&1; true'
	@failed=0; for name in $(PORT_CASES); do \
	  log=$(PORTS_OUT)/$$name.log; \
	  if grep -q "^CASE $$name PASS$$" $$log && grep -q "^PORTS PASS$$" $$log; then \
	    grep "^CASE $$name " $$log; \
	  elif grep -q "^CASE $$name FAIL" $$log; then \
	    grep "^CASE $$name FAIL" $$log; failed=$$((failed + 1)); \
	  else \
	    echo "CASE $$name FAIL: the run stopped without its verdict, see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "PORTS FAIL: $$failed of $(words $(PORT_CASES)) cases"; exit 1; fi; \
	echo "PORTS PASS: $(words $(PORT_CASES)) cases"

# ALIGNMENTS OF THE ALTERNATING FALSE HEADERS
# reject_alternate with the false packets moved against the word (+lost=1 to
# 12) and a picture of 64 or 28 lanes Its check is the
# case's own: false lanes on lv_data after edge n + 8 at the latest, true ones
# after n + 7, every local packet after the picture delivered. With 28 lanes
# the last false packet can run past the picture and hide the first local
# packet after it (specification, Parser, weaknesses), so the sweep of both
# pictures fails and stays out of CI, which runs the 64-lane alignments
# (reject-alternate-sweep-64).
# $(call sweep,PICTURES)
define sweep
	@failed=0; runs=0; for picture in $(1); do for lost in 1 2 3 4 5 6 7 8 9 10 11 12; do \
	  log=$(PORTS_OUT)/reject_alternate_$${picture}_$${lost}.log; runs=$$((runs + 1)); \
	  timeout $(PORT_TIMEOUT) $(PORTS_OUT)/obj/sim +case=reject_alternate +lost=$$lost +picture=$$picture > $$log 2>&1; \
	  verdict=$$(grep "^CASE reject_alternate " $$log || echo "CASE reject_alternate FAIL: the run stopped without its verdict"); \
	  echo "picture $$picture, lost $$lost: $$(grep "false packets on lv" $$log) $$verdict"; \
	  case "$$verdict" in *PASS) ;; *) failed=$$((failed + 1));; esac; \
	done; done; \
	if [ $$runs -eq 0 ]; then echo "reject-alternate-sweep: no picture given"; exit 1; fi; \
	if [ $$failed -gt 0 ]; then echo "reject-alternate-sweep: $$failed of $$runs alignments failed"; exit 1; fi; \
	echo "reject-alternate-sweep: $$runs alignments passed"
endef
.PHONY: reject-alternate-sweep reject-alternate-sweep-64
reject-alternate-sweep: port-checks
	$(call sweep,64 28)
reject-alternate-sweep-64: port-checks
	$(call sweep,64)

# FINAL REVISION
include eco/final.mk

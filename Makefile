DESIGN := nipissing_rpt
BUILD ?= build
OUT := $(BUILD)/$(DESIGN)
SIGNOFF_OUT ?= $(BUILD)/signoff-runs

MERGE_DEPTH ?= 16
NUM_THREADS ?= 4
DESIGN_JSON ?= design.json

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

export FLOW_OUT := $(OUT)
export MERGE_DEPTH NUM_THREADS RTL_FILES

YOSYS ?= yosys
OPENROAD ?= openroad

# Runs one OpenROAD script with its log under logs/, and shows the log's end on failure.
define openroad
	$(OPENROAD) -no_init -no_splash -exit -threads $(NUM_THREADS) -log $(OUT)/logs/$(1).log $(2) >/dev/null \
	  || { tail -n 30 $(OUT)/logs/$(1).log; exit 1; }
endef

FLOW_COMMON := flow/config.tcl flow/setup.tcl
SDC_FILES := $(wildcard constraints/*.sdc)

.PHONY: all synth floorplan pins scan pdn place chains flow checks check-constraints \
        check-constraints-bad check-floorplan check-floorplan-bad signoff-early signoff-ci ci clean FORCE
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
	$(call stamp,$(RTL_FILES) flow/synth.tcl flow/abc.script $(FLOW_COMMON) $(DESIGN_JSON),"MERGE_DEPTH=$(MERGE_DEPTH) $$($(YOSYS) -V)")

$(OUT)/stamps/floorplan: $(OUT)/1_synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl $(FLOW_COMMON),"$$($(OPENROAD) -version)")

$(OUT)/stamps/pins: $(OUT)/2_floorplan.odb FORCE
	$(call stamp,$< flow/pins.tcl $(FLOW_COMMON),"$$($(OPENROAD) -version)")

$(OUT)/stamps/scan: $(OUT)/3_pins.odb FORCE
	$(call stamp,$< flow/scan.tcl $(FLOW_COMMON),"$$($(OPENROAD) -version)")

$(OUT)/stamps/pdn: $(OUT)/4_scan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(FLOW_COMMON),"$$($(OPENROAD) -version)")

$(OUT)/stamps/place: $(OUT)/5_pdn.odb FORCE
	$(call stamp,$< flow/place.tcl $(SDC_FILES) $(FLOW_COMMON),"NUM_THREADS=$(NUM_THREADS) $$($(OPENROAD) -version)")

$(OUT)/stamps/chains: $(OUT)/6_place.odb FORCE
	$(call stamp,$< flow/scan.tcl flow/report.tcl $(SDC_FILES) $(FLOW_COMMON),"$$($(OPENROAD) -version)")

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

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
pins: $(OUT)/3_pins.odb
scan: $(OUT)/4_scan.odb
pdn: $(OUT)/5_pdn.odb
place: $(OUT)/6_place.odb
chains: $(OUT)/7_scan.odb
flow: chains

# CHECKS
check-constraints: $(OUT)/7_scan.odb
	FLOW_DB=$< CHECK_MODE=func $(call openroad,check_func,scripts/check_constraints.tcl)
	FLOW_DB=$< CHECK_MODE=shift $(call openroad,check_shift,scripts/check_constraints.tcl)
	@grep -h "CONSTRAINTS" $(OUT)/logs/check_func.log $(OUT)/logs/check_shift.log

check-floorplan: $(OUT)/7_scan.odb
	FLOW_DB=$< $(call openroad,check_floorplan,scripts/check_floorplan.tcl)
	@grep -h "FLOORPLAN" $(OUT)/logs/check_floorplan.log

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

checks: check-constraints check-constraints-bad check-floorplan check-floorplan-bad

# SIGN-OFF
signoff-ci:
	signoff run signoff/$(DESIGN).toml -j $(NUM_THREADS) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci

signoff-early: $(OUT)/7_scan.odb
	signoff run signoff/$(DESIGN).toml -j $(NUM_THREADS) --early $< --out $(SIGNOFF_OUT)/early

ci: signoff-ci flow check-constraints check-constraints-bad signoff-early check-floorplan check-floorplan-bad

clean:
	rm -rf $(OUT)

# FINAL REVISION
# The final revision is the base's sources with eco/final/*.patch applied, in
# a copy under $(BUILD)/final/src. The copy's design.json is rewritten to name
# its files from the repository root, where signoff and the flow run.
FINAL_SRC := $(BUILD)/final/src
FINAL_PATCHES := $(sort $(wildcard eco/final/*.patch))
FINAL_BASE := design.json $(shell find rtl tb model tests -type f)

.PHONY: final-src final-synth final-signoff-ci final-unit

$(FINAL_SRC)/design.json: $(FINAL_BASE) $(FINAL_PATCHES) eco/final.mk
	rm -rf $(FINAL_SRC)
	mkdir -p $(FINAL_SRC)
	cp -r rtl tb model tests design.json $(FINAL_SRC)/
	for patch in $(FINAL_PATCHES); do patch -p1 -s -d $(FINAL_SRC) < $$patch || exit 1; done
	sed -i 's#"\(rtl\|tb\|model\|tests\)/#"$(FINAL_SRC)/\1/#' $@

final-src: $(FINAL_SRC)/design.json

# Synthesis of the final revision, in $(BUILD)/final/nipissing_rpt.
final-synth: final-src
	$(MAKE) --no-print-directory synth BUILD=$(BUILD)/final DESIGN_JSON=$(FINAL_SRC)/design.json RPT_PERIOD=$(FINAL_PERIOD)

# Unit benches of the patched copy, in $(BUILD)/final/unit. The frame
# signature bench builds in Icarus but runs there for about 11 minutes, against
# a few seconds in Verilator, so it is listed for Verilator.
final-unit: final-src
	$(MAKE) --no-print-directory unit BUILD=$(BUILD)/final DESIGN_JSON=$(FINAL_SRC)/design.json \
	  UNIT_BENCHES="$(sort $(wildcard $(FINAL_SRC)/tests/unit/*/*_tb.sv))" \
	  UNIT_VERILATOR="$(UNIT_VERILATOR) rpt_frame_signature_tb"

# The short reset cases on the patched copy, in $(BUILD)/final/short_reset.
.PHONY: final-short-reset
final-short-reset: final-src
	$(MAKE) --no-print-directory short-reset BUILD=$(BUILD)/final DESIGN_JSON=$(FINAL_SRC)/design.json

# The port cases on the patched copy, in $(BUILD)/final/ports.
.PHONY: final-port-checks
final-port-checks: final-src
	$(MAKE) --no-print-directory port-checks BUILD=$(BUILD)/final DESIGN_JSON=$(FINAL_SRC)/design.json

# The mutant proofs on the patched copy, in $(BUILD)/final/formal.
.PHONY: final-mutant-proofs
final-mutant-proofs: final-src
	$(MAKE) --no-print-directory mutant-proofs BUILD=$(BUILD)/final DESIGN_JSON=$(FINAL_SRC)/design.json

# CI keeps the checks that catch a patch that no longer applies or breaks the
# bench. Coverage and mutants of the final revision, the longest Verilator
# builds of CI before, run in its whole sign-off run instead.
FINAL_CI_JOBS ?= $(NUM_THREADS)
final-signoff-ci: final-src
	signoff run signoff/$(DESIGN)_final.toml -j $(FINAL_CI_JOBS) -D build_dir=$(BUILD) --only lock,design,bench \
	  --out $(SIGNOFF_OUT)/final-ci

# LAYOUT
# The final revision's stages are the base's, run in $(BUILD)/final on the
# patched sources. Its floorplan and pin stages copy the outline, pins and
# macro placement from the base's power-grid database.
FINAL_OUT := $(BUILD)/final/$(DESIGN)
# The final revision's layout closes at the 125 MHz grade's period; its
# sign-off runs at 115 MHz (nipissing_rpt_final.toml) and 125 MHz
# (nipissing_rpt_final_125.toml) on that one layout.
FINAL_PERIOD ?= 8.0
# The base's power-grid database, whose outline, pins and macro placement the
# final revision's floorplan and pin stages copy. make signoff builds it
# first and sets PDN_READY, so that only the base's side runs its stages.
BASE_PDN := $(OUT)/5_pdn.odb
BASE_PDN_RULE := $(if $(PDN_READY),,$(BASE_PDN))
FINAL_MAKE = $(MAKE) --no-print-directory BUILD=$(BUILD)/final DESIGN_JSON=$(FINAL_SRC)/design.json \
  FROZEN_DB=$(BASE_PDN) PLACE_OVERFLOW=0.19 GRT_REPAIR_ITERATIONS=50 RPT_PERIOD=$(FINAL_PERIOD) FIX_ROUNDS=3

FINAL_STAGES := final-flow final-cts final-grt final-route final-layout final-views final-clock-report final-antenna-strict \
  final-scan-shift final-xcheck final-check-final
.PHONY: $(FINAL_STAGES) final-compare-frozen final-signoff

$(FINAL_STAGES): final-src $(BASE_PDN_RULE)
	$(FINAL_MAKE) $(patsubst final-%,%,$@)

# Outline, pins, macros and power grid of the two revisions' final databases.
final-compare-frozen: $(OUT)/final.odb final-layout
	$(MAKE) --no-print-directory compare-frozen BASE_DB=$(OUT)/final.odb OTHER_DB=$(FINAL_OUT)/final.odb

# The final revision's layout, views, whole signoff runs at 115 MHz and at
# 125 MHz (side by side, the 125 MHz one's output after) and own checks. Its
# layout needs only the base's power-grid database; the comparison with the
# base's final database is make signoff's last step (or final-compare-frozen).
FINAL_OWN_CHECKS := xcheck scan-shift clock-report check-final
final-signoff: final-src $(BASE_PDN_RULE)
	@status=0; \
	$(FINAL_MAKE) final views || exit 1; \
	mkdir -p $(SIGNOFF_OUT); \
	signoff run signoff/$(DESIGN)_final_125.toml -j $(NUM_THREADS) -D build_dir=$(BUILD) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_OUT)/final_125 > $(SIGNOFF_OUT)/final_125.log 2>&1 & grade=$$!; \
	signoff run signoff/$(DESIGN)_final.toml -j $(NUM_THREADS) -D build_dir=$(BUILD) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/final \
	  || status=1; \
	wait $$grade || status=1; \
	cat $(SIGNOFF_OUT)/final_125.log; \
	mkdir -p $(FINAL_OUT)/views/reports $(FINAL_OUT)/views/reports_125; \
	cp -r $(SIGNOFF_OUT)/final/timing $(SIGNOFF_OUT)/final/ir $(SIGNOFF_OUT)/final/report.json $(FINAL_OUT)/views/reports/ \
	  || status=1; \
	cp -r $(SIGNOFF_OUT)/final_125/timing $(SIGNOFF_OUT)/final_125/report.json $(FINAL_OUT)/views/reports_125/ \
	  || status=1; \
	if [ -d $(SIGNOFF_OUT)/final_125/ir ]; then cp -r $(SIGNOFF_OUT)/final_125/ir $(FINAL_OUT)/views/reports_125/ \
	  || status=1; else echo "final-signoff: the 125 MHz run has no IR report; its report.json gives the IR check's state"; fi; \
	for check in $(FINAL_OWN_CHECKS); do \
	  $(FINAL_MAKE) $$check CLOCK_DB=$(FINAL_OUT)/final.odb || { echo "final-signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status


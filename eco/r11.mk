# RELEASE 1.1 LAYOUT
# The base revision's layout is release 1.1's, changed by a functional ECO
# (flow/functional_eco.tcl). Release 1.1's layout is rebuilt here from its own
# sources: the base's sources with eco/r11/*.patch applied, which undo the
# changes made since 1.1, in a copy under $(BUILD)/r11/src. Its stages are the
# base's flow, run in $(BUILD)/r11, up to the routed and repaired database
# (10_fix.odb) that the ECO starts from.
R11_SRC := $(BUILD)/r11/src
R11_OUT := $(BUILD)/r11/$(DESIGN)
R11_PATCHES := $(sort $(wildcard eco/r11/*.patch))
R11_MAKE = $(MAKE) --no-print-directory BUILD=$(BUILD)/r11 DESIGN_JSON=$(R11_SRC)/design.json ECO_START=

.PHONY: r11-src r11-synth r11-pdn r11-fix r11-final

$(R11_SRC)/design.json: design.json $(shell find rtl -type f) $(R11_PATCHES) eco/r11.mk
	rm -rf $(R11_SRC)
	mkdir -p $(R11_SRC)
	cp -r rtl design.json $(R11_SRC)/
	for patch in $(R11_PATCHES); do patch -p1 -s -d $(R11_SRC) < $$patch || exit 1; done
	sed -i 's#"rtl/#"$(R11_SRC)/rtl/#' $@

r11-src: $(R11_SRC)/design.json

r11-synth r11-pdn r11-fix r11-final: r11-src
	$(R11_MAKE) $(patsubst r11-%,%,$@)

# The sub-make decides whether its stages are up to date. make signoff builds
# the power-grid database first and then sets R11_READY for the final
# revision's side, so that only the base's side runs make in $(BUILD)/r11.
ifeq ($(R11_READY),)
$(R11_OUT)/10_fix.odb: r11-fix
$(R11_OUT)/5_pdn.odb: r11-pdn
endif

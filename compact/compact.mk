# Release 1.3: the compact derivative with one 256x256 LUT store

include compact/settings.mk

COMPACT_DIR := build/compact
CL := $(COMPACT_DIR)/layout
COMPACT_SRC := $(COMPACT_DIR)/src
COMPACT_PATCHES := $(sort $(wildcard compact/patches/*.patch))

# Release 1.2's sources with the derivative's patches. The one LUT store
# takes the place of the four, in the file lists and the macro list too.
# Files whose content is unchanged keep their dates.
COMPACT_MODELS := $(wildcard compact/models/*.sv)

$(COMPACT_SRC)/design.json: $(ECO_SOURCES) $(ECO_PATCHES) $(GRADE_PATCHES) $(COMPACT_PATCHES) $(COMPACT_MODELS) eco/relocate.py
	rm -rf $(COMPACT_DIR)/patched
	mkdir -p $(COMPACT_DIR)/patched $(COMPACT_SRC)
	cp -r rtl tb model design.json $(COMPACT_DIR)/patched/
	for patch in $(ECO_PATCHES) $(GRADE_PATCHES) $(COMPACT_PATCHES); do \
	  echo "compact: $$patch"; patch -s -p1 -d $(COMPACT_DIR)/patched < $$patch; done
	cp $(COMPACT_MODELS) $(COMPACT_DIR)/patched/tb/models/
	rm $(COMPACT_DIR)/patched/rtl/pqs_sram_64x256.sv $(COMPACT_DIR)/patched/tb/models/fakeram7_64x256.sv
	sed -i -e 's/fakeram7_64x256/fakeram7_256x256/g' -e 's/pqs_sram_64x256/pqs_sram_256x256/g' \
	  $(COMPACT_DIR)/patched/design.json $(COMPACT_DIR)/patched/tb/*.f
	sed -i -e 's#"sdc": \["constraints/pqs_func.sdc"\]#"sdc": ["$(COMPACT_SDC_FUNC)"]#' $(COMPACT_DIR)/patched/design.json
	grep -q '"sdc": \["$(COMPACT_SDC_FUNC)"\]' $(COMPACT_DIR)/patched/design.json
	! grep -rq 'fakeram7_64x256\|pqs_sram_64x256' $(COMPACT_DIR)/patched/design.json $(COMPACT_DIR)/patched/tb/*.f
	rsync -rc --delete $(COMPACT_DIR)/patched/ $(COMPACT_SRC)/
	python3 eco/relocate.py $(COMPACT_SRC)

compact-src: $(COMPACT_SRC)/design.json

.PHONY: compact-src

# Synthesis at the requirements' clock
COMPACT_RTL_FILES := $(patsubst rtl/%,$(COMPACT_SRC)/rtl/%,$(subst pqs_sram_64x256,pqs_sram_256x256,$(RTL_FILES)))

$(COMPACT_DIR)/rtl.md5: $(COMPACT_SRC)/design.json
	md5sum $(COMPACT_RTL_FILES) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(COMPACT_DIR)/synth/pqs.v: $(COMPACT_DIR)/rtl.md5 $(COMPACT_SDC_FUNC) tools/synth.tcl tools/synth_compact.tcl
	$(call compact_synthesize,$(COMPACT_DIR)/synth,,$(COMPACT_RTL_FILES),$(COMPACT_SDC_FUNC),$(COMPACT_SYNTH_VT))

compact-synth: $(COMPACT_DIR)/synth/pqs.v

.PHONY: compact-synth

# The grade's planted faults, and the derivative's own in its load path,
# moved onto the derivative's copy of the RTL
COMPACT_FAULTS := $(patsubst tests/cases/%,$(COMPACT_DIR)/faults/%,$(wildcard tests/cases/fault_*.patch tests/cases/compact_fault_*.patch))

$(COMPACT_DIR)/faults/%.patch: tests/cases/%.patch
	@mkdir -p $(@D)
	sed -e 's#^\(---\|+++\) \([ab]\)/\(build/eco/src/\)\?rtl/#\1 \2/$(COMPACT_SRC)/rtl/#' $< > $@
	grep -q '^+++ b/$(COMPACT_SRC)/rtl/' $@

# What the derivative's sign-off reads besides the layout
compact-inputs: $(COMPACT_SRC)/design.json $(COMPACT_DIR)/synth/pqs.v $(COMPACT_FAULTS)

.PHONY: compact-inputs

# Layout
include compact/layout.mk

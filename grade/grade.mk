# Release 1.2: the 1.6 GHz speed grade of release 1.1

include grade/settings.mk

GRADE_DIR := build/grade
GL := $(GRADE_DIR)/layout
GRADE_SRC := $(GRADE_DIR)/src
GRADE_PATCHES := $(sort $(wildcard grade/patches/*.patch))

# Release 1.1's sources with the grade's fixes, and a design description
# whose clock is the grade's
$(GRADE_SRC)/design.json: $(ECO_SOURCES) $(ECO_PATCHES) $(GRADE_PATCHES) eco/relocate.py
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb model design.json $(GRADE_SRC)/
	for patch in $(ECO_PATCHES) $(GRADE_PATCHES); do echo "grade: $$patch"; patch -s -p1 -d $(GRADE_SRC) < $$patch; done
	sed -i -e 's/"period_ns": 0.6779, "target_ns": 0.6779/"period_ns": $(GRADE_PERIOD_NS), "target_ns": $(GRADE_PERIOD_NS)/' \
	  -e 's#"sdc": \["constraints/pqs_func.sdc"\]#"sdc": ["$(GRADE_SDC_FUNC)"]#' $(GRADE_SRC)/design.json
	grep -q '"period_ns": $(GRADE_PERIOD_NS), "target_ns": $(GRADE_PERIOD_NS)' $(GRADE_SRC)/design.json
	grep -q '"sdc": \["$(GRADE_SDC_FUNC)"\]' $(GRADE_SRC)/design.json
	python3 eco/relocate.py $(GRADE_SRC)

grade-src: $(GRADE_SRC)/design.json

.PHONY: grade-src

# Synthesis at the grade's clock
GRADE_RTL_FILES := $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(RTL_FILES))

$(GRADE_DIR)/synth/pqs.v: $(GRADE_SRC)/design.json $(GRADE_SDC_FUNC) tools/synth.tcl
	$(call synthesize,$(GRADE_DIR)/synth,,$(GRADE_RTL_FILES),$(GRADE_SDC_FUNC),$(GRADE_SYNTH_VT))

grade-synth: $(GRADE_DIR)/synth/pqs.v

.PHONY: grade-synth

# The layout flow on the grade's netlist, constraints and cells, in its own
# folder: grade-layout-place runs the flow's layout-place there, and so on
GRADE_LAYOUT_VARS = LAYOUT_DIR=$(GL) NETLIST=$(GRADE_DIR)/synth/pqs.v SDC_FUNC=$(GRADE_SDC_FUNC) \
  SDC_SHIFT=$(GRADE_SDC_SHIFT) CELL_VTS="$(GRADE_CELL_VTS)" DONT_USE_CELLS="$(GRADE_DONT_USE)" \
  POST_REPAIR_SETUP_TCL=grade/vt.tcl

grade-layout-%: $(GRADE_DIR)/synth/pqs.v
	$(MAKE) $(GRADE_LAYOUT_VARS) layout-$*

# One stage's database of the grade's layout, such as grade-stage-8_groute
grade-stage-%: $(GRADE_DIR)/synth/pqs.v
	$(MAKE) $(GRADE_LAYOUT_VARS) $(GL)/$*.odb

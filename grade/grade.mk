# Release 1.2: the 1.6 GHz speed grade of release 1.1

include grade/settings.mk

GRADE_DIR := build/grade
GL := $(GRADE_DIR)/layout
GRADE_SRC := $(GRADE_DIR)/src
GRADE_PATCHES := $(sort $(wildcard grade/patches/*.patch))

# Release 1.1's sources with the grade's fixes, and a design description
# whose clock is the grade's. Files whose content is unchanged keep their
# dates, and synthesis follows the RTL's content alone, so that a change of
# the bench does not start the layout again.
$(GRADE_SRC)/design.json: $(ECO_SOURCES) $(ECO_PATCHES) $(GRADE_PATCHES) eco/relocate.py
	rm -rf $(GRADE_DIR)/patched
	mkdir -p $(GRADE_DIR)/patched $(GRADE_SRC)
	cp -r rtl tb model design.json $(GRADE_DIR)/patched/
	for patch in $(ECO_PATCHES) $(GRADE_PATCHES); do echo "grade: $$patch"; patch -s -p1 -d $(GRADE_DIR)/patched < $$patch; done
	sed -i -e 's/"period_ns": 0.6779, "target_ns": 0.6779/"period_ns": $(GRADE_PERIOD_NS), "target_ns": $(GRADE_PERIOD_NS)/' \
	  -e 's#"sdc": \["constraints/pqs_func.sdc"\]#"sdc": ["$(GRADE_SDC_FUNC)"]#' $(GRADE_DIR)/patched/design.json
	grep -q '"period_ns": $(GRADE_PERIOD_NS), "target_ns": $(GRADE_PERIOD_NS)' $(GRADE_DIR)/patched/design.json
	grep -q '"sdc": \["$(GRADE_SDC_FUNC)"\]' $(GRADE_DIR)/patched/design.json
	rsync -rc --delete $(GRADE_DIR)/patched/ $(GRADE_SRC)/
	python3 eco/relocate.py $(GRADE_SRC)

grade-src: $(GRADE_SRC)/design.json

.PHONY: grade-src

# Synthesis at the grade's clock
GRADE_RTL_FILES := $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(RTL_FILES))

$(GRADE_DIR)/rtl.md5: $(GRADE_SRC)/design.json
	md5sum $(GRADE_RTL_FILES) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE_DIR)/synth/pqs.v: $(GRADE_DIR)/rtl.md5 $(GRADE_SDC_FUNC) tools/synth.tcl
	$(call synthesize,$(GRADE_DIR)/synth,,$(GRADE_RTL_FILES),$(GRADE_SDC_FUNC),$(GRADE_SYNTH_VT))

grade-synth: $(GRADE_DIR)/synth/pqs.v

.PHONY: grade-synth

# The layout flow on the grade's netlist, constraints and cells, in its own
# folder: grade-layout-place runs the flow's layout-place there, and so on
GRADE_LAYOUT_VARS = LAYOUT_DIR=$(GL) NETLIST=$(GRADE_DIR)/synth/pqs.v SDC_FUNC=$(GRADE_SDC_FUNC) \
  SDC_SHIFT=$(GRADE_SDC_SHIFT) CELL_VTS="$(GRADE_CELL_VTS)" DONT_USE_CELLS="$(GRADE_DONT_USE)" \
  FILL_CELLS="$(GRADE_FILL_CELLS)" POST_PINS_TCL=grade/pins.tcl GRADE_PIN_DEF=$(GRADE_PIN_DEF) \
  POST_GLOBAL_PLACE_TCL=grade/spares.tcl POST_REPAIR_SETUP_TCL=grade/vt.tcl

# The hooks are inputs of the stages that source them, and the grade's pins
# are those of release 1.0's rebuilt pin stage
GRADE_PIN_DEF := build/layout/4_pins.def
$(GL)/4_pins.odb: grade/pins.tcl $(GRADE_PIN_DEF)
$(GL)/6_place.odb: grade/spares.tcl eco/edit.tcl eco/settings.mk grade/vt.tcl grade/settings.mk
$(GL)/7_cts.odb $(GL)/8_groute.odb $(GL)/10_eco.odb: grade/vt.tcl grade/settings.mk

grade-layout-%: $(GRADE_DIR)/synth/pqs.v $(GRADE_PIN_DEF)
	$(MAKE) $(GRADE_LAYOUT_VARS) layout-$*

# One stage's database of the grade's layout, such as grade-stage-8_groute
grade-stage-%: $(GRADE_DIR)/synth/pqs.v $(GRADE_PIN_DEF)
	$(MAKE) $(GRADE_LAYOUT_VARS) $(GL)/$*.odb

# The stages below run in a make of their own with the grade's settings
# (GRADE_LAYOUT_VARS), so that the cell lists and libraries hold every
# flavour. grade-layout runs them all.
grade-layout: $(GRADE_DIR)/synth/pqs.v $(GRADE_PIN_DEF)
	$(MAKE) $(GRADE_LAYOUT_VARS) grade-layout-final

# Netlist of the routed layout, for the constraints' writer
$(GL)/10_eco.v: $(GL)/10_eco.odb tools/write_netlist.tcl
	LAYOUT_DB=$< LAYOUT_NETLIST=$@ $(PNR) -exit tools/write_netlist.tcl

# Constraints of each mode at each corner, written by sign-off's timer from
# the routed layout, so that the repair's port budgets count from
# sign-off's reference register at that corner
GRADE_CORNERS := SS TT FF
GRADE_SDC_DIR := $(GL)/sdc
GRADE_SDC_func := $(GRADE_SDC_FUNC)
GRADE_SDC_shift := $(GRADE_SDC_SHIFT)
GRADE_SDCS := $(foreach mode,func shift,$(foreach corner,$(GRADE_CORNERS),$(GRADE_SDC_DIR)/pqs_$(mode)_$(corner).sdc))

define grade_sdc_rule
$(GRADE_SDC_DIR)/pqs_$(1)_$(2).sdc $(GRADE_SDC_DIR)/fixed/pqs_$(1)_$(2).sdc &: $(GL)/10_eco.v $(GL)/10_eco.spef \
  $(GRADE_SDC_$(1)) scripts/handoff_sdc.tcl scripts/reference_register.tcl | $(TIMER_SEQ_LIBS)
	@mkdir -p $(GRADE_SDC_DIR) $(GL)/logs
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SOURCE_SDC=$(GRADE_SDC_$(1)) HANDOFF_SDC=$$@ \
	HANDOFF_LIB_FILES="$$(call timer_libs,$(2))" HANDOFF_NETLIST=$(GL)/10_eco.v \
	HANDOFF_SPEF=$(GL)/10_eco.spef $$(SIGNOFF_TIMER) scripts/handoff_sdc.tcl 2>&1 | tee $(GL)/logs/sdc_$(1)_$(2).log
endef
$(foreach mode,func shift,$(foreach corner,$(GRADE_CORNERS),$(eval $(call grade_sdc_rule,$(mode),$(corner)))))

GRADE_TIMING_ENV = ECO_CORNERS="$(GRADE_CORNERS)" ECO_SDC_DIR=$(GRADE_SDC_DIR) ECO_TIMER_SETUP=$(MODEL_TIMER_SETUP) \
  $(foreach corner,$(GRADE_CORNERS),ECO_LIBS_$(corner)="$(call timer_libs,$(corner))")
GRADE_TIMING_INPUTS := $(GRADE_SDCS) eco/timing.tcl $(MODEL_TIMER_SETUP)

# Hold repair to its margin at every corner in that timing, routed
$(GL)/11_repair.odb $(GL)/11_repair.def $(GL)/11_repair.v &: $(GL)/10_eco.odb $(GL)/10_eco.spef \
  $(GRADE_TIMING_INPUTS) grade/repair.tcl eco/edit.tcl grade/settings.mk $(HOLD_REPAIR_TCL) $(LAYOUT_COMMON) \
  | $(TIMER_SEQ_LIBS)
	set -o pipefail; $(GRADE_TIMING_ENV) HOLD_REPAIR_TCL=$(HOLD_REPAIR_TCL) $(PNR) -exit grade/repair.tcl 2>&1 | tee $(GL)/logs/repair.log

# The repair's own timing report of the repaired layout
$(GL)/reports/11_repair.timing.tsv: $(GL)/11_repair.odb $(GL)/11_repair.spef eco/report.tcl $(GRADE_TIMING_INPUTS) \
  | $(TIMER_SEQ_LIBS)
	set -o pipefail; ECO_REPORT_STAGE=11_repair $(GRADE_TIMING_ENV) $(PNR) -exit eco/report.tcl 2>&1 \
	  | tee $(GL)/logs/report.log

# Fill, netlist and abstract
$(GL)/12_final.odb $(GL)/12_final.def $(GL)/12_final.v $(GL)/$(TOP).lef &: $(GL)/11_repair.odb grade/final.tcl \
  $(LAYOUT_COMMON)
	set -o pipefail; $(PNR) -exit grade/final.tcl 2>&1 | tee $(GL)/logs/final.log

$(GL)/12_final.gds: $(GL)/12_final.def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $(GL)/12_final.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) --tech $(LAYER_MAP) --top $(TOP) --output $@

grade-layout-final: $(GL)/12_final.gds $(GL)/reports/11_repair.timing.tsv

.PHONY: grade-layout grade-layout-final

# The single-instance runs beyond sign-off's list, on the grade's sources:
# a batch before any codebook load, and the broadcast test last
grade-bench: $(GRADE_SRC)/design.json
	$(MAKE) eco-unloaded-bench eco-order-bench ECO_BENCH_SRC=$(GRADE_SRC)

.PHONY: grade-bench

# Equivalence of the grade's last netlist with its RTL
grade-equiv: $(GRADE_DIR)/synth/pqs.v
	$(MAKE) equiv EQUIV_RTL_FILES="$(GRADE_RTL_FILES)" EQUIV_STAGES=$(GRADE_DIR)/synth/stages EQUIV_LAYOUT_DIR=$(GL) \
	  EQUIV_DIR=$(GRADE_DIR)/equiv EQUIV_VT="LVT RVT SLVT" EQUIV_FILL_VTS="L R"

.PHONY: grade-equiv

# Release 1.1's planted faults, moved onto the grade's copy of the RTL
GRADE_FAULTS := $(patsubst tests/cases/%,$(GRADE_DIR)/faults/%,$(wildcard tests/cases/fault_*.patch))

$(GRADE_DIR)/faults/%.patch: tests/cases/%.patch
	@mkdir -p $(@D)
	sed -e 's#^\(---\|+++\) \([ab]\)/\(build/eco/src/\)\?rtl/#\1 \2/$(GRADE_SRC)/rtl/#' $< > $@
	grep -q '^+++ b/$(GRADE_SRC)/rtl/' $@

# What the grade's sign-off reads besides the layout
grade-inputs: $(GRADE_SRC)/design.json $(GRADE_DIR)/synth/pqs.v $(GRADE_FAULTS)

.PHONY: grade-inputs

# The project's own sign-off scripts on the grade's layout and its sign-off
# run, each in folders of its own, with the grade's constraints and cells
GRADE_SIGNOFF_OUT := build/signoff/pqs-1600
GRADE_SCRIPT_VARS = $(GRADE_LAYOUT_VARS) SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) HANDOFF_DIR=$(GRADE_DIR)/handoff \
  CHECKS_DIR=$(GRADE_DIR)/checks SCAN_DIR=$(GRADE_DIR)/scan FLAT_DIR=$(GRADE_DIR)/flat \
  CHECKS_DEF=$(GL)/12_final.def SCAN_NETLIST=$(GL)/12_final.v FINAL_DEF=$(abspath $(GL)/12_final.def) \
  FINAL_GDS=$(abspath $(GL)/12_final.gds) FINAL_LEF=$(abspath $(GL)/$(TOP).lef) \
  MODEL_SDC=constraints/pqs_1600_model.sdc FLAT_SDC=constraints/pqs_1600_column_flat.sdc \
  FLAT_BLOCK_SDC=$(GRADE_SDC_FUNC) CONTEXT_LIMITS=signoff/pqs-1600.limits.toml \
  SPARE_DEF=$(GL)/12_final.def SPARE_LIMIT=$(GRADE_SPARE_REACH) HANDOFF_NAME=$(GRADE_NAME)
GRADE_SCRIPTS = $(SIGNOFF_SCRIPTS) spare-reach

grade-scripts:
	@status=0; \
	for check in $(GRADE_SCRIPTS); do $(MAKE) $(GRADE_SCRIPT_VARS) $$check || status=1; done; \
	exit $$status

# Hand-off views of the grade, in build/grade/handoff
grade-handoff:
	$(MAKE) $(GRADE_SCRIPT_VARS) handoff

.PHONY: grade-scripts grade-handoff

# The repair's own timing report, which grade-layout writes, must agree
# with sign-off's within 1 ps
grade-agreement:
	@mkdir -p $(GRADE_DIR)/checks
	python3 scripts/eco_agreement.py --eco $(GL)/reports/11_repair.timing.tsv \
	  --signoff $(GRADE_SIGNOFF_OUT)/report.json --summary $(GRADE_DIR)/checks/grade_agreement.tsv

.PHONY: grade-agreement

# Picture of the grade's layout
grade-layout-picture: $(GL)/12_final.def
	python3 scripts/layout_picture.py --def $(GL)/12_final.def --lef $(TECH_LEF) $(CELL_LEFS) $(SLVT_LEF) $(MACRO_LEFS) \
	  --mark spare_ --output $(GRADE_DIR)/layout.png

.PHONY: grade-layout-picture

# Release 1.1: broadcast codebook load, as an ECO on the release 1.0 layout

include eco/settings.mk

ECO_DIR := build/eco
EL := $(ECO_DIR)/layout
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := design.json $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/*.f tb/models/*.sv tb/scan/*.sv model/*.py)

# Patched copy of the RTL, testbench and model
$(ECO_SRC)/design.json: $(ECO_SOURCES) $(ECO_PATCHES) eco/relocate.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do echo "eco: $$patch"; patch -s -p1 -d $(ECO_SRC) < $$patch; done
	python3 eco/relocate.py $(ECO_SRC)

eco-src: $(ECO_SRC)/design.json

.PHONY: eco-src

# Synthesis of the patched RTL, which sign-off's equivalence check compares
# with the ECO'd netlist
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

$(ECO_DIR)/synth/pqs.v: $(ECO_SRC)/design.json constraints/pqs_func.sdc tools/synth.tcl
	$(call synthesize,$(ECO_DIR)/synth,,$(ECO_RTL_FILES))

eco-synth: $(ECO_DIR)/synth/pqs.v

.PHONY: eco-synth

# Netlist patch and spare cells on the base before fill, routed
$(EL)/12_broadcast.odb $(EL)/12_broadcast.def $(EL)/12_broadcast.v &: $(L)/10_eco.odb eco/broadcast.tcl eco/edit.tcl \
  eco/settings.mk $(LAYOUT_COMMON)
	@mkdir -p $(EL)/logs
	set -o pipefail; LAYOUT_DIR=$(EL) ECO_BASE_DB=$(L)/10_eco.odb $(PNR) -exit eco/broadcast.tcl 2>&1 \
	  | tee $(EL)/logs/broadcast.log

eco-patch: $(EL)/12_broadcast.odb

.PHONY: eco-patch

# Parasitics of an ECO stage, by the extractor that sign-off runs
$(EL)/%.spef: $(EL)/%.def flow/extract.tcl flow/settings.mk
	@mkdir -p $(EL)/logs
	set -o pipefail; EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(OPENROAD) -exit -no_init flow/extract.tcl 2>&1 \
	  | tee $(EL)/logs/extract_$*.log

# Constraints of each mode at each corner, written by sign-off's timer from
# the patched layout as the hand-off constraints are, so that the ECO's port
# budgets count from sign-off's reference register at that corner
ECO_CORNERS := SS TT FF
ECO_SDC_DIR := $(EL)/sdc
ECO_SDCS := $(foreach mode,func shift,$(foreach corner,$(ECO_CORNERS),$(ECO_SDC_DIR)/pqs_$(mode)_$(corner).sdc))

define eco_sdc_rule
$(ECO_SDC_DIR)/pqs_$(1)_$(2).sdc $(ECO_SDC_DIR)/fixed/pqs_$(1)_$(2).sdc &: $(EL)/12_broadcast.v \
  $(EL)/12_broadcast.spef constraints/pqs_$(1).sdc scripts/handoff_sdc.tcl scripts/reference_register.tcl \
  | $(TIMER_SEQ_LIBS)
	@mkdir -p $(ECO_SDC_DIR) $(EL)/logs
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SOURCE_SDC=constraints/pqs_$(1).sdc HANDOFF_SDC=$$@ \
	HANDOFF_LIB_FILES="$$(call timer_libs,$(2))" HANDOFF_NETLIST=$(EL)/12_broadcast.v \
	HANDOFF_SPEF=$(EL)/12_broadcast.spef $$(SIGNOFF_TIMER) scripts/handoff_sdc.tcl 2>&1 | tee $(EL)/logs/sdc_$(1)_$(2).log
endef
$(foreach mode,func shift,$(foreach corner,$(ECO_CORNERS),$(eval $(call eco_sdc_rule,$(mode),$(corner)))))

ECO_TIMING_ENV = ECO_CORNERS="$(ECO_CORNERS)" ECO_SDC_DIR=$(ECO_SDC_DIR) ECO_TIMER_SETUP=$(MODEL_TIMER_SETUP) \
  $(foreach corner,$(ECO_CORNERS),ECO_LIBS_$(corner)="$(call timer_libs,$(corner))")
ECO_TIMING_INPUTS := $(ECO_SDCS) eco/timing.tcl $(MODEL_TIMER_SETUP)

# Hold repair to its margin in that timing, routed
$(EL)/13_repair.odb $(EL)/13_repair.def $(EL)/13_repair.v &: $(EL)/12_broadcast.odb $(EL)/12_broadcast.spef \
  $(ECO_TIMING_INPUTS) eco/repair.tcl eco/edit.tcl eco/settings.mk $(LAYOUT_COMMON) | $(TIMER_SEQ_LIBS)
	set -o pipefail; LAYOUT_DIR=$(EL) $(ECO_TIMING_ENV) $(PNR) -exit eco/repair.tcl 2>&1 | tee $(EL)/logs/repair.log

# The ECO's own timing report of the repaired layout
$(EL)/reports/13_repair.timing.tsv: $(EL)/13_repair.odb $(EL)/13_repair.spef eco/report.tcl $(ECO_TIMING_INPUTS) \
  | $(TIMER_SEQ_LIBS)
	set -o pipefail; LAYOUT_DIR=$(EL) ECO_REPORT_STAGE=13_repair $(ECO_TIMING_ENV) $(PNR) -exit eco/report.tcl 2>&1 \
	  | tee $(EL)/logs/report.log

# Fill, views and GDS of the 1.1 layout
$(EL)/14_final.odb $(EL)/14_final.def $(EL)/14_final.v $(EL)/$(TOP).lef &: $(EL)/13_repair.odb eco/final.tcl \
  $(LAYOUT_COMMON)
	set -o pipefail; LAYOUT_DIR=$(EL) $(PNR) -exit eco/final.tcl 2>&1 | tee $(EL)/logs/final.log

$(EL)/14_final.gds: $(EL)/14_final.def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $(EL)/14_final.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) --tech $(LAYER_MAP) --top $(TOP) --output $@

eco-layout: $(EL)/14_final.gds $(EL)/reports/13_repair.timing.tsv

.PHONY: eco-layout

# Release 1.0's planted faults, moved onto the patched copy of the RTL
ECO_FAULTS := $(patsubst tests/cases/%,$(ECO_DIR)/faults/%,$(filter-out tests/cases/fault_broadcast_ignored.patch,\
  $(wildcard tests/cases/fault_*.patch)))

$(ECO_DIR)/faults/%.patch: tests/cases/%.patch
	@mkdir -p $(@D)
	sed -e 's#^\(---\|+++\) \([ab]\)/rtl/#\1 \2/$(ECO_SRC)/rtl/#' $< > $@
	grep -q '^+++ b/$(ECO_SRC)/rtl/' $@

# What the ECO's sign-off reads besides the layout
eco-inputs: $(ECO_SRC)/design.json $(ECO_DIR)/synth/pqs.v $(ECO_FAULTS)

.PHONY: eco-inputs

# The base must be release 1.0's layout as laid out by release run R11
base-check: $(L)/11_final.def
	echo "$(BASE_DEF_MD5)  $(L)/11_final.def" | md5sum -c -

# The same check must refuse a DEF that differs from the base
BASE_CASE_DEF := $(ECO_DIR)/base_case/11_final.def

base-check-case: $(L)/11_final.def
	@mkdir -p $(dir $(BASE_CASE_DEF))
	sed '0,/^DESIGN /s/^DESIGN .*/DESIGN pqs_other ;/' $(L)/11_final.def > $(BASE_CASE_DEF)
	! echo "$(BASE_DEF_MD5)  $(BASE_CASE_DEF)" | md5sum -c -
	@echo "base-check-case: the changed DEF was refused, as it must be"

.PHONY: base-check base-check-case

# The 1.1 layout must be release 1.1's as laid out by release run R13, and
# the check must refuse a DEF that differs from it
ECO_CASE_DEF := $(ECO_DIR)/eco_case/14_final.def

eco-check: $(EL)/14_final.def
	echo "$(ECO_DEF_MD5)  $(EL)/14_final.def" | md5sum -c -

eco-check-case: $(EL)/14_final.def
	@mkdir -p $(dir $(ECO_CASE_DEF))
	sed '0,/^DESIGN /s/^DESIGN .*/DESIGN pqs_other ;/' $(EL)/14_final.def > $(ECO_CASE_DEF)
	! echo "$(ECO_DEF_MD5)  $(ECO_CASE_DEF)" | md5sum -c -
	@echo "eco-check-case: the changed DEF was refused, as it must be"

.PHONY: eco-check eco-check-case

# Floorplan and scan targets of the 1.1 layout before fill, against the
# base floorplan
eco-layout-check: $(EL)/13_repair.def
	python3 scripts/check_floorplan.py --def $(EL)/13_repair.def --floorplan-def $(L)/1_floorplan.def \
	  --settings flow/settings.mk --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

.PHONY: eco-layout-check

# The project's own sign-off scripts on the 1.1 layout and its sign-off run,
# each in folders of its own
ECO_SIGNOFF_OUT := build/signoff/pqs-broadcast
ECO_SCRIPT_VARS := LAYOUT_DIR=$(EL) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) HANDOFF_DIR=$(ECO_DIR)/handoff \
  CHECKS_DIR=$(ECO_DIR)/checks SCAN_DIR=$(ECO_DIR)/scan FLAT_DIR=$(ECO_DIR)/flat \
  CHECKS_DEF=$(EL)/14_final.def SCAN_NETLIST=$(EL)/14_final.v FINAL_DEF=$(abspath $(EL)/14_final.def) \
  FINAL_GDS=$(abspath $(EL)/14_final.gds) FINAL_LEF=$(abspath $(EL)/$(TOP).lef)
ECO_SCRIPTS = $(filter-out layout-check,$(SIGNOFF_SCRIPTS))

eco-scripts:
	@status=0; \
	$(MAKE) eco-layout-check || status=1; \
	for check in $(ECO_SCRIPTS); do $(MAKE) $(ECO_SCRIPT_VARS) $$check || status=1; done; \
	exit $$status

# Hand-off views of the 1.1 layout, in build/eco/handoff
eco-handoff:
	$(MAKE) $(ECO_SCRIPT_VARS) handoff

.PHONY: eco-scripts eco-handoff

# The ECO's own timing report must agree with sign-off's within 1 ps
eco-agreement: $(EL)/reports/13_repair.timing.tsv
	@mkdir -p $(ECO_DIR)/checks
	python3 scripts/eco_agreement.py --eco $(EL)/reports/13_repair.timing.tsv --signoff $(ECO_SIGNOFF_OUT)/report.json \
	  --summary $(ECO_DIR)/checks/eco_agreement.tsv

# The same comparison must refuse a report whose hold at FF is 2.5 ps off,
# and run R12's report, whose output budgets counted from the reference
# pin, against R12's sign-off
eco-agreement-case:
	@mkdir -p $(ECO_DIR)
	! python3 scripts/eco_agreement.py --eco tests/cases/eco_agreement_shifted.tsv \
	  --signoff tests/cases/eco_agreement_signoff.json | tee $(ECO_DIR)/eco_agreement_case.log
	grep -q 'FAIL func hold FF' $(ECO_DIR)/eco_agreement_case.log
	! python3 scripts/eco_agreement.py --eco tests/cases/eco_agreement_reference_pin.tsv \
	  --signoff tests/cases/eco_agreement_signoff_r12.json | tee $(ECO_DIR)/eco_agreement_pin_case.log
	grep -q 'FAIL func setup TT' $(ECO_DIR)/eco_agreement_pin_case.log

.PHONY: eco-agreement eco-agreement-case


# Picture of the 1.1 layout
eco-layout-picture: $(EL)/14_final.def
	python3 scripts/layout_picture.py --def $(EL)/14_final.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --mark spare_ eco_broadcast_ \
	  --output $(EL)/layout.png

.PHONY: eco-layout-picture

# Simulator runs of the patched testbench
include tools/eco.mk

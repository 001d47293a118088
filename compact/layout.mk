# Layout of the compact derivative

# The flow's settings that the derivative sets apart: its netlist,
# constraints, outline and macros, with the grade's cell flavours, fill,
# spares and Vt pass. A make that the derivative's scripts start takes them
# on its command line (COMPACT_LAYOUT_VARS), and the stages below take them
# for every file in the layout folder.
COMPACT_NETLIST ?= $(COMPACT_DIR)/synth/pqs.v
COMPACT_STAGE_SETTINGS := LAYOUT_DIR NETLIST SDC_FUNC SDC_SHIFT CELL_VTS DONT_USE_CELLS FILL_CELLS MACROS \
  DIE_WIDTH DIE_HEIGHT SETUP_MARGIN HOLD_MARGIN ECO_HOLD_MARGIN POST_GLOBAL_PLACE_TCL POST_REPAIR_SETUP_TCL
compact_LAYOUT_DIR := $(CL)
compact_NETLIST := $(COMPACT_NETLIST)
compact_SDC_FUNC := $(COMPACT_SDC_FUNC)
compact_SDC_SHIFT := $(COMPACT_SDC_SHIFT)
compact_CELL_VTS := $(GRADE_CELL_VTS)
compact_DONT_USE_CELLS := $(GRADE_DONT_USE)
compact_FILL_CELLS := $(GRADE_FILL_CELLS)
compact_MACROS := $(COMPACT_MACROS)
compact_DIE_WIDTH := $(COMPACT_DIE_WIDTH)
compact_DIE_HEIGHT := $(COMPACT_DIE_HEIGHT)
compact_SETUP_MARGIN := $(SETUP_MARGIN)
compact_HOLD_MARGIN := $(COMPACT_HOLD_MARGIN)
compact_ECO_HOLD_MARGIN := $(ECO_HOLD_MARGIN)
compact_POST_GLOBAL_PLACE_TCL := grade/spares.tcl
compact_POST_REPAIR_SETUP_TCL := grade/vt.tcl

COMPACT_LAYOUT_VARS = $(foreach name,$(COMPACT_STAGE_SETTINGS),$(name)="$(compact_$(name))")
COMPACT_MACRO_LEFS := $(foreach macro,$(COMPACT_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
COMPACT_CELL_LEFS := $(foreach vt,$(GRADE_CELL_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The stages' rules stand in the top-level make alone, since a make started
# with COMPACT_LAYOUT_VARS holds the flow's own rules for the same files
ifneq ($(LAYOUT_DIR),$(CL))

$(foreach name,$(COMPACT_STAGE_SETTINGS),$(eval $(CL)/%: export $(name) := $(compact_$(name))))

# Margins of their own: setup from placement to global route, hold at the
# tree and at the ECO stage. Every file in the layout folder takes the
# settings above, so a stage never takes these from the stage that asks
# for it.
$(foreach stage,6_place 7_cts 8_groute,$(CL)/$(stage).odb $(CL)/$(stage).def): export SETUP_MARGIN := $(COMPACT_SETUP_MARGIN)
$(CL)/7_cts.odb $(CL)/7_cts.def: export HOLD_MARGIN := $(COMPACT_CTS_HOLD_MARGIN)
$(CL)/10_eco.odb $(CL)/10_eco.def: export ECO_HOLD_MARGIN := $(COMPACT_ECO_HOLD_MARGIN)

COMPACT_COMMON := flow/load.tcl flow/settings.mk grade/settings.mk compact/settings.mk compact/layout.mk

# Runs one stage script and keeps its log
define compact_stage
	@mkdir -p $(CL)/logs
	set -o pipefail; $(PNR) -exit $(1) 2>&1 | tee $(CL)/logs/$(basename $(notdir $(1))).log
endef

$(CL)/1_floorplan.odb $(CL)/1_floorplan.def &: $(COMPACT_NETLIST) compact/floorplan.tcl $(COMPACT_COMMON)
	$(call compact_stage,compact/floorplan.tcl)

$(CL)/2_macros.odb $(CL)/2_macros.def &: $(CL)/1_floorplan.odb compact/macros.tcl $(COMPACT_COMMON)
	$(call compact_stage,compact/macros.tcl)

$(CL)/3_pdn.odb $(CL)/3_pdn.def &: $(CL)/2_macros.odb flow/pdn.tcl $(COMPACT_COMMON)
	$(call compact_stage,flow/pdn.tcl)

$(CL)/4_pins.odb $(CL)/4_pins.def &: $(CL)/3_pdn.odb flow/pins.tcl $(COMPACT_COMMON)
	$(call compact_stage,flow/pins.tcl)

$(CL)/5_scan.odb $(CL)/5_scan.def &: $(CL)/4_pins.odb flow/scan.tcl $(COMPACT_COMMON)
	$(call compact_stage,flow/scan.tcl)

$(CL)/6_place.odb $(CL)/6_place.def &: $(CL)/5_scan.odb compact/place.tcl flow/stitch.tcl $(COMPACT_SDC_FUNC) \
  $(COMPACT_SDC_SHIFT) grade/spares.tcl eco/edit.tcl eco/settings.mk grade/vt.tcl $(COMPACT_COMMON)
	$(call compact_stage,compact/place.tcl)

$(CL)/7_cts.odb $(CL)/7_cts.def &: $(CL)/6_place.odb flow/cts.tcl grade/vt.tcl $(COMPACT_COMMON)
	$(call compact_stage,flow/cts.tcl)

$(CL)/8_groute.odb $(CL)/8_groute.def &: $(CL)/7_cts.odb flow/groute.tcl grade/vt.tcl $(COMPACT_COMMON)
	$(call compact_stage,flow/groute.tcl)

$(CL)/9_route.odb $(CL)/9_route.def &: $(CL)/8_groute.odb flow/route.tcl $(COMPACT_COMMON)
	$(call compact_stage,flow/route.tcl)

# Parasitics of a routed stage, by the extractor that sign-off runs
$(CL)/%.spef: $(CL)/%.def flow/extract.tcl flow/settings.mk
	@mkdir -p $(CL)/logs
	set -o pipefail; EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(OPENROAD) -exit -no_init flow/extract.tcl 2>&1 \
	  | tee $(CL)/logs/extract_$*.log

$(CL)/10_eco.odb $(CL)/10_eco.def &: $(CL)/9_route.odb $(CL)/9_route.spef flow/eco.tcl grade/vt.tcl $(COMPACT_COMMON)
	$(call compact_stage,flow/eco.tcl)

# Netlist of the routed layout, for the constraints' writer
$(CL)/10_eco.v: $(CL)/10_eco.odb tools/write_netlist.tcl
	LAYOUT_DB=$< LAYOUT_NETLIST=$@ $(PNR) -exit tools/write_netlist.tcl

# Constraints of each mode at each corner, written by sign-off's timer from
# the routed layout
COMPACT_CORNERS := SS TT FF
COMPACT_SDC_DIR := $(CL)/sdc
COMPACT_SDC_func := $(COMPACT_SDC_FUNC)
COMPACT_SDC_shift := $(COMPACT_SDC_SHIFT)
COMPACT_SDCS := $(foreach mode,func shift,$(foreach corner,$(COMPACT_CORNERS),$(COMPACT_SDC_DIR)/pqs_$(mode)_$(corner).sdc))
COMPACT_SEQ_LIBS := $(foreach corner,$(COMPACT_CORNERS),$(foreach vt,$(GRADE_CELL_VTS),\
  $(TIMER_LIB_DIR)/$(notdir $(call seq_lib,$(vt)VT_$(corner)))))

define compact_sdc_rule
$(COMPACT_SDC_DIR)/pqs_$(1)_$(2).sdc $(COMPACT_SDC_DIR)/fixed/pqs_$(1)_$(2).sdc &: $(CL)/10_eco.v $(CL)/10_eco.spef \
  $(COMPACT_SDC_$(1)) scripts/handoff_sdc.tcl scripts/reference_register.tcl | $(COMPACT_SEQ_LIBS)
	@mkdir -p $(COMPACT_SDC_DIR) $(CL)/logs
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SOURCE_SDC=$(COMPACT_SDC_$(1)) HANDOFF_SDC=$$@ \
	HANDOFF_LIB_FILES="$$(call timer_libs,$(2))" HANDOFF_NETLIST=$(CL)/10_eco.v \
	HANDOFF_SPEF=$(CL)/10_eco.spef $$(SIGNOFF_TIMER) scripts/handoff_sdc.tcl 2>&1 | tee $(CL)/logs/sdc_$(1)_$(2).log
endef
$(foreach mode,func shift,$(foreach corner,$(COMPACT_CORNERS),$(eval $(call compact_sdc_rule,$(mode),$(corner)))))

# The repair and its report read the copies with every port delay written as
# a number, the form that sign-off's timer reads. The grade's repair read
# the copies with a reference pin, which this timer takes as a capture
# clock, early in setup and late in hold, so the repair did not time the
# ports as its report and sign-off did.
COMPACT_TIMING_ENV = ECO_CORNERS="$(COMPACT_CORNERS)" ECO_SDC_DIR=$(COMPACT_SDC_DIR)/fixed \
  ECO_REPORT_SDC_DIR=$(COMPACT_SDC_DIR)/fixed ECO_TIMER_SETUP=$(MODEL_TIMER_SETUP) \
  $(foreach corner,$(COMPACT_CORNERS),ECO_LIBS_$(corner)="$(call timer_libs,$(corner))")
COMPACT_TIMING_INPUTS := $(COMPACT_SDCS) eco/timing.tcl $(MODEL_TIMER_SETUP)

# Hold repair to its margin at every corner in that timing, routed
$(CL)/11_repair.odb $(CL)/11_repair.def $(CL)/11_repair.v &: $(CL)/10_eco.odb $(CL)/10_eco.spef \
  $(COMPACT_TIMING_INPUTS) grade/repair.tcl eco/edit.tcl $(HOLD_REPAIR_TCL) grade/vt.tcl $(COMPACT_COMMON) \
  | $(COMPACT_SEQ_LIBS)
	@mkdir -p $(CL)/logs
	set -o pipefail; $(COMPACT_TIMING_ENV) HOLD_REPAIR_TCL=$(HOLD_REPAIR_TCL) $(PNR) -exit grade/repair.tcl 2>&1 \
	  | tee $(CL)/logs/repair.log

# The repair's timing report of the repaired layout, one corner a session
# (compact/report.tcl says why), and the three corners in one table
COMPACT_REPORT_PARTS := $(foreach corner,$(COMPACT_CORNERS),$(CL)/reports/11_repair.$(corner).timing.tsv)

$(COMPACT_REPORT_PARTS): $(CL)/reports/11_repair.%.timing.tsv: $(CL)/11_repair.odb $(CL)/11_repair.spef \
  compact/report.tcl $(COMPACT_TIMING_INPUTS) | $(COMPACT_SEQ_LIBS)
	@mkdir -p $(CL)/logs
	set -o pipefail; ECO_REPORT_STAGE=11_repair $(COMPACT_TIMING_ENV) ECO_CORNERS=$* $(PNR) -exit compact/report.tcl 2>&1 \
	  | tee $(CL)/logs/report_$*.log

$(CL)/reports/11_repair.timing.tsv: $(COMPACT_REPORT_PARTS)
	{ printf 'scene\tsetup_ps\thold_ps\n'; for part in $^; do tail -n +2 $$part; done; } > $@.tmp
	rows=$$(wc -l < $@.tmp); [ $$rows = $$((1 + 2 * $(words $^))) ] \
	  || { echo "compact report: $$rows lines, not one for each mode and corner"; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@

# Fill, netlist and abstract
$(CL)/12_final.odb $(CL)/12_final.def $(CL)/12_final.v $(CL)/$(TOP).lef &: $(CL)/11_repair.odb grade/final.tcl \
  $(COMPACT_COMMON)
	$(call compact_stage,grade/final.tcl)

$(CL)/12_final.gds: $(CL)/12_final.def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $(CL)/12_final.def --lef $(TECH_LEF) $(COMPACT_CELL_LEFS) \
	  $(COMPACT_MACRO_LEFS) --gds $(foreach vt,$(GRADE_CELL_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --tech $(LAYER_MAP) --top $(TOP) --output $@

endif

# Stage targets: compact-stage-6_place makes that stage's database, and
# compact-layout every stage to the GDS and the repair's own timing report
compact-stage-%: $(CL)/%.odb
	@echo "compact: $< is up to date"

compact-layout: $(CL)/12_final.gds $(CL)/reports/11_repair.timing.tsv

.PHONY: compact-layout

# Outline from the first synthesis, by the floorplan document's formula, with
# the growth of the cell area from synthesis to the grade's final layout
COMPACT_OUTLINE_LEFS = $(TECH_LEF) $(COMPACT_CELL_LEFS) $(COMPACT_MACRO_LEFS) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

compact-outline: $(COMPACT_NETLIST)
	python3 scripts/compact_outline.py --netlist $(COMPACT_NETLIST) --grade-netlist $(GRADE_DIR)/synth/pqs.v \
	  --grade-def $(GL)/12_final.def --lef $(COMPACT_OUTLINE_LEFS) --settings flow/settings.mk compact/settings.mk \
	  --height-floor $(COMPACT_HEIGHT_FLOOR) --limits signoff/pqs-compact.limits.toml \
	  --utilization-tolerance $(UTILIZATION_TOLERANCE)

# The outline must be refused when sized for 55%, whose box is over the
# die goal
compact-outline-case: $(COMPACT_NETLIST)
	@mkdir -p $(CL)/cases
	! python3 scripts/compact_outline.py --netlist $(COMPACT_NETLIST) --grade-netlist $(GRADE_DIR)/synth/pqs.v \
	  --grade-def $(GL)/12_final.def --lef $(COMPACT_OUTLINE_LEFS) \
	  --settings flow/settings.mk compact/settings.mk tests/cases/compact_outline_loose.mk \
	  --height-floor $(COMPACT_HEIGHT_FLOOR) --limits signoff/pqs-compact.limits.toml \
	  --utilization-tolerance $(UTILIZATION_TOLERANCE) > $(CL)/cases/compact_outline_loose.log
	grep -q '^compact_outline: FAIL, the box of [0-9]* um2 is over the die goal of 51300 um2' $(CL)/cases/compact_outline_loose.log
	@echo "compact-outline-case: the loose outline was refused, as it must be"

.PHONY: compact-outline compact-outline-case

# Power bump feed points for sign-off, from the derivative's power grid
compact-bumps: $(CL)/3_pdn.def
	python3 signoff/bumps.py --def $(CL)/3_pdn.def --output signoff/pqs-compact.bumps.toml

.PHONY: compact-bumps

# Floorplan and scan check of the placed layout
COMPACT_CHECK_ARGS = --settings flow/settings.mk compact/settings.mk --limits signoff/pqs-compact.limits.toml \
  --lef $(TECH_LEF) $(COMPACT_CELL_LEFS) $(COMPACT_MACRO_LEFS) --utilization-tolerance $(UTILIZATION_TOLERANCE)

compact-layout-check: $(CL)/6_place.def
	python3 scripts/check_compact_floorplan.py --def $(CL)/6_place.def --floorplan-def $(CL)/1_floorplan.def \
	  $(COMPACT_CHECK_ARGS)

.PHONY: compact-layout-check

# The check must refuse the hand-written bad layout, each planted fault by
# its own item
COMPACT_CASE_LOG := $(CL)/cases/compact_floorplan_bad.log

compact-layout-check-case:
	@mkdir -p $(dir $(COMPACT_CASE_LOG))
	! python3 scripts/check_compact_floorplan.py --def tests/cases/compact_floorplan_bad.def \
	  --floorplan-def tests/cases/compact_floorplan_bad.def $(COMPACT_CHECK_ARGS) > $(COMPACT_CASE_LOG)
	grep -q '^  FAIL  LUT store against the north edge: top at 133.250 um' $(COMPACT_CASE_LOG)
	grep -q '^  FAIL  orientation R0 or MY: .* first u_lut_store.u_sram.u_ram E$$' $(COMPACT_CASE_LOG)
	grep -q '^  FAIL  chain corridor free of SRAMs: .* first u_codebook.g_bank\\\[0\\\]' $(COMPACT_CASE_LOG)
	grep -q '^  FAIL  lane row just over the notch: lane bottoms at 60.000 um' $(COMPACT_CASE_LOG)
	grep -q '^  FAIL  no cell in a halo: .* first u_lane_sum_buffer by g_lane\\\[0\\\]' $(COMPACT_CASE_LOG)
	grep -q '^  FAIL  chain pins within the west 39% of the width: .* first chain_in_data\[0\]$$' $(COMPACT_CASE_LOG)
	grep -q '^check_compact_floorplan: FAIL' $(COMPACT_CASE_LOG)
	@echo "compact-layout-check-case: every planted fault was found, as it must be"

.PHONY: compact-layout-check-case

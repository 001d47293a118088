# Release 1.3: sign-off, hand-off views and own scripts of the compact derivative

COMPACT_SIGNOFF_OUT := build/signoff/pqs-compact
COMPACT_SIGNOFF_RUN = $(SIGNOFF) run signoff/pqs-compact.toml -j $(SIGNOFF_JOBS)

# The project's own sign-off scripts on the derivative's layout and its
# sign-off run, each in folders of its own, with the derivative's
# constraints and cells. Its floorplan has its own check in place of 1.0's,
# and its outline is derived again from the grade's final layout, which
# only a release run rebuilds.
COMPACT_SCRIPT_VARS = $(COMPACT_LAYOUT_VARS) SIGNOFF_OUT=$(COMPACT_SIGNOFF_OUT) HANDOFF_DIR=$(COMPACT_DIR)/handoff \
  CHECKS_DIR=$(COMPACT_DIR)/checks SCAN_DIR=$(COMPACT_DIR)/scan FLAT_DIR=$(COMPACT_DIR)/flat \
  CHECKS_DEF=$(CL)/12_final.def SCAN_NETLIST=$(CL)/12_final.v FINAL_DEF=$(abspath $(CL)/12_final.def) \
  FINAL_GDS=$(abspath $(CL)/12_final.gds) FINAL_LEF=$(abspath $(CL)/$(TOP).lef) \
  MODEL_SDC=constraints/pqs_compact_model.sdc FLAT_SDC=constraints/pqs_compact_column_flat.sdc \
  FLAT_BLOCK_SDC=$(COMPACT_SDC_FUNC) CONTEXT_LIMITS=signoff/pqs-compact.limits.toml \
  SPARE_DEF=$(CL)/12_final.def SPARE_LIMIT=$(GRADE_SPARE_REACH) HANDOFF_NAME=$(COMPACT_NAME) \
  SCAN_MODELS="tb/pqs_tb_cells.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv $(COMPACT_MODELS)"
COMPACT_SCRIPTS = $(filter-out layout-check,$(SIGNOFF_SCRIPTS)) spare-reach

compact-scripts:
	@status=0; \
	$(MAKE) compact-layout-check compact-outline compact-outline-case || status=1; \
	for check in $(COMPACT_SCRIPTS); do $(MAKE) $(COMPACT_SCRIPT_VARS) $$check || status=1; done; \
	exit $$status

# Hand-off views of the derivative, in build/compact/handoff
compact-handoff:
	$(MAKE) $(COMPACT_SCRIPT_VARS) handoff

.PHONY: compact-scripts compact-handoff

# The repair's own timing report, which compact-layout writes, must agree
# with sign-off's within 1 ps
compact-agreement:
	@mkdir -p $(COMPACT_DIR)/checks
	python3 scripts/eco_agreement.py --eco $(CL)/reports/11_repair.timing.tsv \
	  --signoff $(COMPACT_SIGNOFF_OUT)/report.json --summary $(COMPACT_DIR)/checks/compact_agreement.tsv

.PHONY: compact-agreement

# Equivalence of the derivative's last netlist with its RTL
compact-equiv: $(COMPACT_DIR)/synth/pqs.v
	$(MAKE) equiv EQUIV_RTL_FILES="$(COMPACT_RTL_FILES)" EQUIV_STAGES=$(COMPACT_DIR)/synth/stages EQUIV_LAYOUT_DIR=$(CL) \
	  EQUIV_DIR=$(COMPACT_DIR)/equiv EQUIV_VT="LVT RVT SLVT" EQUIV_FILL_VTS="L R" \
	  EQUIV_LIBS='$(value COMPACT_EQUIV_LIBS)'

.PHONY: compact-equiv

# Picture of the derivative's layout
compact-layout-picture: $(CL)/12_final.def
	python3 scripts/layout_picture.py --def $(CL)/12_final.def --lef $(TECH_LEF) $(CELL_LEFS) $(SLVT_LEF) \
	  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x256,$(PLATFORM_DIR)/lef/$(macro).lef) \
	  --mark spare_ --output $(COMPACT_DIR)/layout.png

.PHONY: compact-layout-picture

# The grade's layout must be release 1.2's as laid out by release run R15:
# its routed DEF, which CI rebuilds, and its final DEF, which a release run
# rebuilds. Neither target starts a layout stage.
GRADE_ROUTE_MD5 := 9e188f112bb91e9c5b1f6450566174e3
GRADE_DEF_MD5 := 0d2225981484f6887f7d3d08b89f3f39

grade-route-check:
	echo "$(GRADE_ROUTE_MD5)  $(GL)/9_route.def" | md5sum -c -

grade-check:
	echo "$(GRADE_DEF_MD5)  $(GL)/12_final.def" | md5sum -c -

# Both checks must refuse a DEF that differs
GRADE_CASE_DIR := $(GRADE_DIR)/check_case

grade-check-case:
	@mkdir -p $(GRADE_CASE_DIR)
	for stage in 9_route 12_final; do \
	  sed '0,/^DESIGN /s/^DESIGN .*/DESIGN pqs_other ;/' $(GL)/$$stage.def > $(GRADE_CASE_DIR)/$$stage.def; done
	! $(MAKE) --no-print-directory grade-route-check GL=$(GRADE_CASE_DIR)
	! $(MAKE) --no-print-directory grade-check GL=$(GRADE_CASE_DIR)
	@echo "grade-check-case: both changed DEFs were refused, as they must be"

.PHONY: grade-route-check grade-check grade-check-case

# The timer's copies of the flop libraries, which the grade's and the
# derivative's repairs both read. A release run makes them once, before it
# lays out the two side by side, so that no two makes write one file.
RELEASE_TIMER_LIBS := $(foreach corner,SS TT FF,$(foreach vt,L R SL,\
  $(TIMER_LIB_DIR)/$(notdir $(call seq_lib,$(vt)VT_$(corner)))))

release-timer-libs: $(RELEASE_TIMER_LIBS)

.PHONY: release-timer-libs

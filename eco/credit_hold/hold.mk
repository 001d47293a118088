# Release 1.4: the chain's credit hold, as an ECO on each delivered layout

# The variants and what each starts from: its sources, its synthesis and
# its repaired layout before fill
HOLD_DIR := build/hold
HOLD_VARIANTS := broadcast 1600 compact
HOLD_PATCHES := $(sort $(wildcard eco/credit_hold/*.patch))

hold_from_broadcast := $(ECO_DIR)
hold_from_1600 := $(GRADE_DIR)
hold_from_compact := $(COMPACT_DIR)
hold_base_broadcast := $(EL)/13_repair
hold_base_1600 := $(GL)/11_repair
hold_base_compact := $(CL)/11_repair

# Release 1.1 and the grade have release 1.0's outline and macros, the
# derivative its own
HOLD_CELL_LEFS_broadcast := $(CELL_LEFS)
HOLD_CELL_LEFS_1600 := $(foreach vt,$(GRADE_CELL_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
HOLD_CELL_LEFS_compact := $(COMPACT_CELL_LEFS)
HOLD_MACRO_LEFS_broadcast := $(MACRO_LEFS)
HOLD_MACRO_LEFS_1600 := $(MACRO_LEFS)
HOLD_MACRO_LEFS_compact := $(COMPACT_MACRO_LEFS)
HOLD_GDS_broadcast := $(CELL_GDS)
HOLD_GDS_1600 := $(foreach vt,$(GRADE_CELL_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
HOLD_GDS_compact := $(foreach vt,$(GRADE_CELL_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
HOLD_SDC_FUNC_broadcast := constraints/pqs_func.sdc
HOLD_SDC_SHIFT_broadcast := constraints/pqs_shift.sdc
HOLD_SDC_FUNC_1600 := $(GRADE_SDC_FUNC)
HOLD_SDC_SHIFT_1600 := $(GRADE_SDC_SHIFT)
HOLD_SDC_FUNC_compact := $(COMPACT_SDC_FUNC)
HOLD_SDC_SHIFT_compact := $(COMPACT_SDC_SHIFT)
HOLD_VTS_broadcast := $(CELL_VTS)
HOLD_VTS_1600 := $(GRADE_CELL_VTS)
HOLD_VTS_compact := $(GRADE_CELL_VTS)

# Setup margin of the repair on release 1.1's layout. The counter's end
# reaches credit_north at the north edge through the new gate, and on run
# H4 that path took setup at SS from +22.3 to +10.1 ps, which the repair
# with no margin left as it was; 20 ps keeps the margin that release 1.1
# had.
hold_setup_margin_broadcast := 20

# The flow's settings of each variant, taken by every file in its layout
# folder
HOLD_1600_SETTINGS := SDC_FUNC SDC_SHIFT CELL_VTS DONT_USE_CELLS FILL_CELLS POST_REPAIR_SETUP_TCL
hold_1600_SDC_FUNC := $(GRADE_SDC_FUNC)
hold_1600_SDC_SHIFT := $(GRADE_SDC_SHIFT)
hold_1600_CELL_VTS := $(GRADE_CELL_VTS)
hold_1600_DONT_USE_CELLS := $(GRADE_DONT_USE)
hold_1600_FILL_CELLS := $(GRADE_FILL_CELLS)
hold_1600_POST_REPAIR_SETUP_TCL := grade/vt.tcl
HOLD_COMPACT_SETTINGS := $(filter-out LAYOUT_DIR NETLIST,$(COMPACT_STAGE_SETTINGS))

# Each variant's sources with the credit hold: its own patched copy, the
# hold's patches on top, and the copy's paths moved to the new folder
define hold_variant_rules
HOLD_SRC_$(1) := $(HOLD_DIR)/$(1)/src
HL_$(1) := $(HOLD_DIR)/$(1)/layout

$$(HOLD_DIR)/$(1)/src/design.json: $$(hold_from_$(1))/src/design.json $$(HOLD_PATCHES)
	rm -rf $$(HOLD_DIR)/$(1)/patched
	mkdir -p $$(HOLD_DIR)/$(1)/patched $$(HOLD_DIR)/$(1)/src
	cp -r $$(hold_from_$(1))/src/. $$(HOLD_DIR)/$(1)/patched/
	for patch in $$(HOLD_PATCHES); do echo "hold $(1): $$$$patch"; patch -s -p1 -d $$(HOLD_DIR)/$(1)/patched < $$$$patch; done
	sed -i 's#$$(hold_from_$(1))/src/#$$(HOLD_DIR)/$(1)/src/#g' $$(HOLD_DIR)/$(1)/patched/design.json $$(HOLD_DIR)/$(1)/patched/tb/*.f
	! grep -rq '$$(hold_from_$(1))/src/' $$(HOLD_DIR)/$(1)/patched/design.json $$(HOLD_DIR)/$(1)/patched/tb/*.f
	rsync -rc --delete $$(HOLD_DIR)/$(1)/patched/ $$(HOLD_DIR)/$(1)/src/

hold-$(1)-src: $$(HOLD_DIR)/$(1)/src/design.json

$$(HOLD_DIR)/$(1)/rtl.md5: $$(HOLD_DIR)/$(1)/src/design.json
	md5sum $$(HOLD_DIR)/$(1)/src/rtl/*.sv > $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# Parasitics of a stage, by the extractor that sign-off runs
$$(HL_$(1))/%.spef: $$(HL_$(1))/%.def flow/extract.tcl flow/settings.mk
	@mkdir -p $$(HL_$(1))/logs
	set -o pipefail; EXTRACT_DEF=$$< EXTRACT_SPEF=$$@ $$(OPENROAD) -exit -no_init flow/extract.tcl 2>&1 \
	  | tee $$(HL_$(1))/logs/extract_$$*.log

# The hold counter and the gated credit on the repaired layout, with the
# counter's flops on a scan chain, routed
$$(HL_$(1))/10_eco.odb $$(HL_$(1))/10_eco.def $$(HL_$(1))/10_eco.v &: $$(hold_base_$(1)).odb \
  eco/credit_hold/hold.tcl eco/credit_hold/credit_send.py eco/credit_hold/scan_slots.py scripts/scan_chains.py \
  eco/edit.tcl $$(LAYOUT_COMMON)
	@mkdir -p $$(HL_$(1))/logs $$(HL_$(1))/reports
	set -o pipefail; HOLD_BASE_DB=$$(hold_base_$(1)).odb $$(PNR) -exit eco/credit_hold/hold.tcl 2>&1 \
	  | tee $$(HL_$(1))/logs/hold.log

# Constraints of each mode at each corner, written by sign-off's timer
HOLD_SDCS_$(1) := $$(foreach mode,func shift,$$(foreach corner,SS TT FF,$$(HL_$(1))/sdc/pqs_$$(mode)_$$(corner).sdc))
HOLD_SEQ_LIBS_$(1) := $$(foreach corner,SS TT FF,$$(foreach vt,$$(HOLD_VTS_$(1)),\
  $$(TIMER_LIB_DIR)/$$(notdir $$(call seq_lib,$$(vt)VT_$$(corner)))))

$$(foreach mode,func shift,$$(foreach corner,SS TT FF,$$(eval $$(call hold_sdc_rule,$(1),$$(mode),$$(corner)))))

HOLD_TIMING_ENV_$(1) = ECO_CORNERS="SS TT FF" ECO_SDC_DIR=$$(HL_$(1))/sdc/fixed ECO_REPORT_SDC_DIR=$$(HL_$(1))/sdc/fixed \
  ECO_TIMER_SETUP=$$(MODEL_TIMER_SETUP) $$(foreach corner,SS TT FF,ECO_LIBS_$$(corner)="$$(call timer_libs,$$(corner))")

# Hold repair to the grade's margin at every corner in that timing, routed
$$(HL_$(1))/11_repair.odb $$(HL_$(1))/11_repair.def $$(HL_$(1))/11_repair.v &: $$(HL_$(1))/10_eco.odb \
  $$(HL_$(1))/10_eco.spef $$(HOLD_SDCS_$(1)) eco/timing.tcl grade/repair.tcl eco/edit.tcl $$(HOLD_REPAIR_TCL) \
  grade/vt.tcl $$(LAYOUT_COMMON) | $$(HOLD_SEQ_LIBS_$(1))
	set -o pipefail; $$(HOLD_TIMING_ENV_$(1)) HOLD_REPAIR_TCL=$$(HOLD_REPAIR_TCL) \
	  $$(if $$(hold_setup_margin_$(1)),SETUP_MARGIN=$$(hold_setup_margin_$(1))) $$(PNR) -exit grade/repair.tcl 2>&1 \
	  | tee $$(HL_$(1))/logs/repair.log

# The repair's timing report, one corner a session, in one table
HOLD_REPORT_PARTS_$(1) := $$(foreach corner,SS TT FF,$$(HL_$(1))/reports/11_repair.$$(corner).timing.tsv)

$$(HOLD_REPORT_PARTS_$(1)): $$(HL_$(1))/reports/11_repair.%.timing.tsv: $$(HL_$(1))/11_repair.odb \
  $$(HL_$(1))/11_repair.spef compact/report.tcl $$(HOLD_SDCS_$(1)) eco/timing.tcl | $$(HOLD_SEQ_LIBS_$(1))
	set -o pipefail; ECO_REPORT_STAGE=11_repair $$(HOLD_TIMING_ENV_$(1)) ECO_CORNERS=$$* $$(PNR) -exit compact/report.tcl 2>&1 \
	  | tee $$(HL_$(1))/logs/report_$$*.log

$$(HL_$(1))/reports/11_repair.timing.tsv: $$(HOLD_REPORT_PARTS_$(1))
	{ printf 'scene\tsetup_ps\thold_ps\n'; for part in $$^; do tail -n +2 $$$$part; done; } > $$@.tmp
	rows=$$$$(wc -l < $$@.tmp); [ $$$$rows = 7 ] \
	  || { echo "hold report: $$$$rows lines, not one for each mode and corner"; rm -f $$@.tmp; exit 1; }
	mv $$@.tmp $$@

# Fill, netlist, abstract and GDS
$$(HL_$(1))/12_final.odb $$(HL_$(1))/12_final.def $$(HL_$(1))/12_final.v $$(HL_$(1))/$$(TOP).lef &: \
  $$(HL_$(1))/11_repair.odb grade/final.tcl $$(LAYOUT_COMMON)
	set -o pipefail; $$(PNR) -exit grade/final.tcl 2>&1 | tee $$(HL_$(1))/logs/final.log

$$(HL_$(1))/12_final.gds: $$(HL_$(1))/12_final.def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $$< --lef $$(TECH_LEF) $$(HOLD_CELL_LEFS_$(1)) $$(HOLD_MACRO_LEFS_$(1)) \
	  --gds $$(HOLD_GDS_$(1)) --tech $$(LAYER_MAP) --top $$(TOP) --output $$@

hold-$(1)-layout: $$(HL_$(1))/12_final.gds $$(HL_$(1))/reports/11_repair.timing.tsv

.PHONY: hold-$(1)-src hold-$(1)-layout
endef

# Constraints of one mode at one corner of a variant, from its ECO'd layout
define hold_sdc_rule
$$(HL_$(1))/sdc/pqs_$(2)_$(3).sdc $$(HL_$(1))/sdc/fixed/pqs_$(2)_$(3).sdc &: $$(HL_$(1))/10_eco.v \
  $$(HL_$(1))/10_eco.spef $$(HOLD_SDC_$(call upper,$(2))_$(1)) scripts/handoff_sdc.tcl scripts/reference_register.tcl \
  | $$(HOLD_SEQ_LIBS_$(1))
	@mkdir -p $$(HL_$(1))/sdc $$(HL_$(1))/logs
	HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SOURCE_SDC=$$(HOLD_SDC_$(call upper,$(2))_$(1)) HANDOFF_SDC=$$@ \
	HANDOFF_LIB_FILES="$$(call timer_libs,$(3))" HANDOFF_NETLIST=$$(HL_$(1))/10_eco.v \
	HANDOFF_SPEF=$$(HL_$(1))/10_eco.spef $$(SIGNOFF_TIMER) scripts/handoff_sdc.tcl 2>&1 \
	  | tee $$(HL_$(1))/logs/sdc_$(2)_$(3).log
endef

upper = $(if $(filter func,$(1)),FUNC,SHIFT)

# The stage rules stand in the top-level make alone, like the derivative's
ifeq ($(filter build/hold/%,$(LAYOUT_DIR)),)
$(foreach variant,$(HOLD_VARIANTS),$(eval $(call hold_variant_rules,$(variant))))

$(foreach variant,$(HOLD_VARIANTS),$(eval $(HL_$(variant))/%: export LAYOUT_DIR := $(HL_$(variant))))
$(foreach name,$(HOLD_1600_SETTINGS),$(eval $(HL_1600)/%: export $(name) := $(hold_1600_$(name))))
$(foreach name,$(HOLD_COMPACT_SETTINGS),$(eval $(HL_compact)/%: export $(name) := $(compact_$(name))))
endif

# Synthesis of each variant's patched RTL, which sign-off's equivalence
# check compares with the ECO'd netlist
HOLD_RTL_FILES_broadcast := $(patsubst rtl/%,$(HOLD_DIR)/broadcast/src/rtl/%,$(RTL_FILES))
HOLD_RTL_FILES_1600 := $(patsubst rtl/%,$(HOLD_DIR)/1600/src/rtl/%,$(RTL_FILES))
HOLD_RTL_FILES_compact := $(patsubst rtl/%,$(HOLD_DIR)/compact/src/rtl/%,$(subst pqs_sram_64x256,pqs_sram_256x256,$(RTL_FILES)))

$(HOLD_DIR)/broadcast/synth/pqs.v: $(HOLD_DIR)/broadcast/rtl.md5 constraints/pqs_func.sdc tools/synth.tcl
	$(call synthesize,$(HOLD_DIR)/broadcast/synth,,$(HOLD_RTL_FILES_broadcast))

$(HOLD_DIR)/1600/synth/pqs.v: $(HOLD_DIR)/1600/rtl.md5 $(GRADE_SDC_FUNC) tools/synth.tcl
	$(call synthesize,$(HOLD_DIR)/1600/synth,,$(HOLD_RTL_FILES_1600),$(GRADE_SDC_FUNC),$(GRADE_SYNTH_VT))

$(HOLD_DIR)/compact/synth/pqs.v: $(HOLD_DIR)/compact/rtl.md5 $(COMPACT_SDC_FUNC) tools/synth.tcl tools/synth_compact.tcl
	$(call compact_synthesize,$(HOLD_DIR)/compact/synth,,$(HOLD_RTL_FILES_compact),$(COMPACT_SDC_FUNC),$(COMPACT_SYNTH_VT))

hold-%-synth: $(HOLD_DIR)/%/synth/pqs.v
	@echo "hold: $< is up to date"

hold-layout: $(foreach variant,$(HOLD_VARIANTS),hold-$(variant)-layout)

.PHONY: hold-layout

# The planted faults, moved onto each variant's copy of the RTL
hold_faults_broadcast := $(wildcard tests/cases/fault_*.patch)
hold_faults_1600 := $(wildcard tests/cases/fault_*.patch)
hold_faults_compact := $(wildcard tests/cases/fault_*.patch tests/cases/compact_fault_*.patch)

define hold_fault_rules
$$(HOLD_DIR)/$(1)/faults/%.patch: tests/cases/%.patch
	@mkdir -p $$(@D)
	sed -e 's#^\(---\|+++\) \([ab]\)/\(build/eco/src/\)\?rtl/#\1 \2/$$(HOLD_DIR)/$(1)/src/rtl/#' $$< > $$@
	grep -q '^+++ b/$$(HOLD_DIR)/$(1)/src/rtl/' $$@

# What the variant's sign-off reads besides the layout
hold-$(1)-inputs: $$(HOLD_DIR)/$(1)/src/design.json $$(HOLD_DIR)/$(1)/synth/pqs.v \
  $$(patsubst tests/cases/%,$$(HOLD_DIR)/$(1)/faults/%,$$(hold_faults_$(1)))

.PHONY: hold-$(1)-inputs
endef
$(foreach variant,$(HOLD_VARIANTS),$(eval $(call hold_fault_rules,$(variant))))

# Sign-off of each variant, its own scripts and the repair report's
# agreement, each in folders of its own
hold_script_vars_broadcast = $(ECO_SCRIPT_VARS)
hold_script_vars_1600 = $(GRADE_SCRIPT_VARS)
hold_script_vars_compact = $(COMPACT_SCRIPT_VARS)
hold_scripts_broadcast = $(ECO_SCRIPTS)
hold_scripts_1600 = $(filter-out layout-check,$(GRADE_SCRIPTS))
hold_scripts_compact = $(COMPACT_SCRIPTS)

define hold_signoff_rules
HOLD_SIGNOFF_OUT_$(1) := build/signoff/pqs-$(1)-hold
HOLD_SCRIPT_VARS_$(1) = $$(hold_script_vars_$(1)) LAYOUT_DIR=$$(HL_$(1)) SIGNOFF_OUT=$$(HOLD_SIGNOFF_OUT_$(1)) \
  HANDOFF_DIR=$$(HOLD_DIR)/$(1)/handoff CHECKS_DIR=$$(HOLD_DIR)/$(1)/checks SCAN_DIR=$$(HOLD_DIR)/$(1)/scan \
  FLAT_DIR=$$(HOLD_DIR)/$(1)/flat CHECKS_DEF=$$(HL_$(1))/12_final.def SCAN_NETLIST=$$(HL_$(1))/12_final.v \
  FINAL_DEF=$$(abspath $$(HL_$(1))/12_final.def) FINAL_GDS=$$(abspath $$(HL_$(1))/12_final.gds) \
  FINAL_LEF=$$(abspath $$(HL_$(1))/$$(TOP).lef) SPARE_DEF=$$(HL_$(1))/12_final.def HANDOFF_REFERENCE=offset

hold-$(1)-signoff:
	$$(SIGNOFF) run signoff/pqs-$(1)-hold.toml -j $$(SIGNOFF_JOBS) $$(SIGNOFF_FLAGS) --out $$(HOLD_SIGNOFF_OUT_$(1))

hold-$(1)-scripts:
	@status=0; \
	for check in $$(hold_scripts_$(1)); do $$(MAKE) $$(HOLD_SCRIPT_VARS_$(1)) $$$$check || status=1; done; \
	exit $$$$status

# The variant's hand-off views alone, from its sign-off run's outputs
hold-$(1)-handoff:
	$$(MAKE) $$(HOLD_SCRIPT_VARS_$(1)) handoff

hold-$(1)-agreement:
	@mkdir -p $$(HOLD_DIR)/$(1)/checks
	python3 scripts/eco_agreement.py --eco $$(HL_$(1))/reports/11_repair.timing.tsv \
	  --signoff $$(HOLD_SIGNOFF_OUT_$(1))/report.json --summary $$(HOLD_DIR)/$(1)/checks/agreement.tsv

hold-$(1)-record:
	$$(SIGNOFF) run signoff/pqs-$(1)-hold.toml -j $$(SIGNOFF_JOBS) --record --out $$(HOLD_SIGNOFF_OUT_$(1))

.PHONY: hold-$(1)-signoff hold-$(1)-scripts hold-$(1)-handoff hold-$(1)-agreement hold-$(1)-record
endef
$(foreach variant,$(HOLD_VARIANTS),$(eval $(call hold_signoff_rules,$(variant))))

# The derivative's final DEF as laid out by runs C8 and R17, which its ECO
# starts from, and the check's bad input
COMPACT_DEF_MD5 := b5ab671b1d7b5170c2b3ef0448903d19

compact-check:
	echo "$(COMPACT_DEF_MD5)  $(CL)/12_final.def" | md5sum -c -

compact-check-case:
	@mkdir -p $(HOLD_DIR)/check_case
	sed '0,/^DESIGN /s/^DESIGN .*/DESIGN pqs_other ;/' $(CL)/12_final.def > $(HOLD_DIR)/check_case/12_final.def
	! echo "$(COMPACT_DEF_MD5)  $(HOLD_DIR)/check_case/12_final.def" | md5sum -c -
	@echo "compact-check-case: the changed DEF was refused, as it must be"

.PHONY: compact-check compact-check-case

# Each variant's ECO as laid out by runs H4, H6 and H7 and signed off by
# runs R23, R22 and R21, and each check's bad input
HOLD_DEF_MD5_broadcast := bb5116c5b687bbd676023b2cb92c3bc2
HOLD_DEF_MD5_1600 := 017ad31a857ca55dbc71fc5141c5b00c
HOLD_DEF_MD5_compact := ffd433e4456afbbd81034a762bede127

define hold_check_rules
hold-$(1)-check:
	echo "$$(HOLD_DEF_MD5_$(1))  $$(HL_$(1))/12_final.def" | md5sum -c -

hold-$(1)-check-case:
	@mkdir -p $$(HOLD_DIR)/check_case
	sed '0,/^DESIGN /s/^DESIGN .*/DESIGN pqs_other ;/' $$(HL_$(1))/12_final.def > $$(HOLD_DIR)/check_case/hold_$(1)_12_final.def
	! echo "$$(HOLD_DEF_MD5_$(1))  $$(HOLD_DIR)/check_case/hold_$(1)_12_final.def" | md5sum -c -
	@echo "hold-$(1)-check-case: the changed DEF was refused, as it must be"

.PHONY: hold-$(1)-check hold-$(1)-check-case
endef
$(foreach variant,$(HOLD_VARIANTS),$(eval $(call hold_check_rules,$(variant))))

# Equivalence of the derivative's ECO netlist with its RTL with the hold
hold-compact-equiv: $(HOLD_DIR)/compact/synth/pqs.v
	$(MAKE) equiv EQUIV_RTL_FILES="$(HOLD_RTL_FILES_compact)" EQUIV_STAGES=$(HOLD_DIR)/compact/synth/stages \
	  EQUIV_LAYOUT_DIR=$(HL_compact) EQUIV_DIR=$(HOLD_DIR)/compact/equiv EQUIV_VT="LVT RVT SLVT" EQUIV_FILL_VTS="L R" \
	  EQUIV_LIBS='$(value COMPACT_EQUIV_LIBS)'

.PHONY: hold-compact-equiv

# Whole sign-off of release 1.4 (eco/credit_hold/release.sh): the three
# delivered layouts rebuilt side by side, each variant's ECO, each held to
# its checksum, then each variant's sign-off, one at a time, with the
# previous variant's own scripts and the repair report's agreement beside
# it. release-1.4 holds them to the release bars.
signoff-1.4:
	MAKE="$(MAKE)" RELEASE_LOG_DIR=$(RELEASE_LOG_DIR) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" bash eco/credit_hold/release.sh

release-1.4:
	$(MAKE) signoff-1.4 SIGNOFF_FLAGS=--release

.PHONY: signoff-1.4 release-1.4

# Picture of a variant's layout with the hold's cells marked, such as
# hold-compact-picture
hold-%-picture: $(HOLD_DIR)/%/layout/12_final.def
	python3 scripts/layout_picture.py --def $< --lef $(TECH_LEF) $(HOLD_CELL_LEFS_$*) $(HOLD_MACRO_LEFS_$*) \
	  --mark eco_hold_ u_chain.hold_count --output $(HOLD_DIR)/$*/layout.png

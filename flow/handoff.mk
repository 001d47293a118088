# Hand-off views

SIGNOFF_OUT ?= build/signoff/pqs
HANDOFF_DIR ?= build/handoff
MODEL_THREADS ?= 4
MODEL_CORNERS := SS TT FF
MODEL_SDC ?= constraints/pqs_model.sdc

# The views carry this name in their files and inside them: the abstract's
# macro, the layout's top cell, the netlist's module, the timing views'
# cell and library and the parasitics' design. A speed grade sets it apart
# from the layout's own, which the signed-off files keep.
HANDOFF_NAME ?= pqs

# How the hand-off constraints take their reference register
# (scripts/handoff_sdc.tcl): ungated, or offset, which also carries the
# difference from the register that the block's constraints chose
HANDOFF_REFERENCE ?= ungated

H := $(HANDOFF_DIR)
VIEW := $(H)/$(HANDOFF_NAME)

# Settings of the router's timer that make the views' sessions time as
# sign-off does
MODEL_TIMER_SETUP := tools/plain_timing.tcl

# The layout's files are named by their full paths, which no layout rule
# matches, so the hand-off takes the layout as it stands and never starts a
# layout stage.
FINAL_DEF := $(abspath $(LAYOUT_DIR)/11_final.def)
FINAL_GDS := $(abspath $(LAYOUT_DIR)/11_final.gds)
FINAL_LEF := $(abspath $(LAYOUT_DIR)/$(TOP).lef)

# Cell libraries of a corner, with the SRAMs' typical views
model_libs = $(call cell_libs,$(1)) $(MACRO_LIBS)

# The clock's period, which each timing view states as the minimum of clk
MODEL_PERIOD := $(shell awk '$$1 == "set" && $$2 == "period" {print $$3}' $(MODEL_SDC))

# The port budgets count from a reference register that the block's
# constraints pick at each corner, so the constraints are handed off one
# file a mode and corner, from the layout flow's constraints of each mode.
HANDOFF_MODES := func shift
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(MODEL_CORNERS),$(VIEW)_$(mode)_$(corner).sdc))
HANDOFF_SOURCE_func = $(SDC_FUNC)
HANDOFF_SOURCE_shift = $(SDC_SHIFT)

HANDOFF_VIEWS := $(VIEW).gds $(VIEW).lef $(VIEW).v $(HANDOFF_SDCS) \
  $(foreach corner,$(MODEL_CORNERS),$(VIEW)_$(corner).lib $(VIEW)_$(corner).spef)

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

# Layout, abstract and netlist, copied under the views' name
$(VIEW).gds: $(FINAL_GDS) scripts/rename_views.py
	@mkdir -p $(H)
	python3 scripts/rename_views.py gds --input $< --old $(TOP) --new $(HANDOFF_NAME) --output $@

$(VIEW).lef: $(FINAL_LEF) $(FINAL_DEF) scripts/lef_outline.py
	@mkdir -p $(H)
	python3 scripts/lef_outline.py --def $(FINAL_DEF) --tech-lef $(TECH_LEF) --lef $(FINAL_LEF) \
	  --macro $(HANDOFF_NAME) --output $@

$(VIEW).v: $(SIGNOFF_OUT)/layout/final.v scripts/rename_views.py
	@mkdir -p $(H)
	python3 scripts/rename_views.py netlist --input $< --old $(TOP) --new $(HANDOFF_NAME) --output $@

# Sign-off's parasitics
$(VIEW)_%.spef: $(SIGNOFF_OUT)/parasitics/%.spef scripts/rename_views.py
	@mkdir -p $(H)
	python3 scripts/rename_views.py spef --input $< --old $(TOP) --new $(HANDOFF_NAME) --output $@

# Steps that must reproduce sign-off's figures run in the timer that
# sign-off runs, with the cell libraries as it reads them. The writer of the
# constraints needs the abstracts, the other sessions only the netlist.
SIGNOFF_TIMER = openroad -no_splash -no_init -threads $(MODEL_THREADS) -exit
TIMER = sta -no_splash -no_init -threads $(MODEL_THREADS) -exit

# A clock gate whose enable or test enable is held at 1 passes no edge in
# that timer, and the shift mode holds scan_en at 1. Sign-off times such
# gates, so the copies here drop the condition of that clock arc.
ICG_CONDITION := when : "(ENA) + (!ENA \* SE)";
TIMER_LIB_DIR := $(H)/lib
seq_lib = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(1)_nldm_220123.lib
TIMER_SEQ_LIBS := $(foreach corner,$(MODEL_CORNERS),$(foreach vt,$(CELL_VTS),$(TIMER_LIB_DIR)/$(notdir $(call seq_lib,$(vt)VT_$(corner)))))
timer_libs = $(foreach lib,$(call cell_libs,$(1)),$(if $(findstring _SEQ_,$(lib)),$(TIMER_LIB_DIR)/$(notdir $(lib)),$(lib))) $(MACRO_LIBS)

$(TIMER_LIB_DIR)/asap7sc7p5t_SEQ_%_nldm_220123.lib: $(call seq_lib,%)
	@mkdir -p $(TIMER_LIB_DIR)
	sed '/timing_type : combinational_fall;/{n;/$(ICG_CONDITION)/d;}' $< > $@
	test $$(grep -c 'clock_gating_integrated_cell' $<) -gt 0
	test $$(($$(wc -l < $<) - $$(wc -l < $@))) -eq $$(grep -c 'clock_gating_integrated_cell' $<)

# Hand-off constraints of a mode at a corner: $(1) mode, $(2) corner. The
# timer writes them from the block's constraints on the signed-off netlist,
# with the exceptions' reasons copied above them. The sessions on the
# hand-off netlist link it under the views' name.
define handoff_sdc_rule
$(VIEW)_$(1)_$(2).sdc: $(VIEW).v $(VIEW)_$(2).spef $(HANDOFF_SOURCE_$(1)) scripts/handoff_sdc.tcl \
  scripts/reference_register.tcl | $(TIMER_SEQ_LIBS)
	@mkdir -p $(H)/logs
	HANDOFF_REFERENCE=$(HANDOFF_REFERENCE) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SOURCE_SDC=$(HANDOFF_SOURCE_$(1)) HANDOFF_SDC=$$@ \
	HANDOFF_LIB_FILES="$$(call timer_libs,$(2))" HANDOFF_NETLIST=$(VIEW).v HANDOFF_SPEF=$(VIEW)_$(2).spef \
	TOP=$(HANDOFF_NAME) $$(SIGNOFF_TIMER) scripts/handoff_sdc.tcl 2>&1 | tee $(H)/logs/sdc_$(1)_$(2).log
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(MODEL_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

# Timing views, each corner in a session of its own: $(1) corner,
# $(2) parasitics, $(3) 1 to extract them first. The router writes each
# view into MODEL_DIR, and the hand-off copy adds the minimum period of clk.
MODEL_DIR := $(H)/model

define write_model
	@mkdir -p $(H)/logs $(MODEL_DIR)
	MODEL_CORNER=$(1) MODEL_LIB_FILES="$(call model_libs,$(1))" MODEL_SPEF=$(2) MODEL_EXTRACT=$(3) \
	MODEL_DEF=$(FINAL_DEF) MODEL_SDC=$(MODEL_SDC) MODEL_NAME=$(HANDOFF_NAME) MODEL_LIB=$(MODEL_DIR)/$(HANDOFF_NAME)_$(1).lib \
	MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMER_SETUP=$(MODEL_TIMER_SETUP) $(PNR) -exit flow/abstract.tcl 2>&1 \
	  | tee $(H)/logs/abstract_$(1).log
	python3 scripts/rename_views.py min-period --input $(MODEL_DIR)/$(HANDOFF_NAME)_$(1).lib --pin clk \
	  --period-ps $(MODEL_PERIOD) --output $(VIEW)_$(1).lib
endef

MODEL_INPUTS := flow/abstract.tcl $(MODEL_SDC) $(MODEL_TIMER_SETUP) $(FINAL_DEF) scripts/rename_views.py

# Every view takes sign-off's own extraction, so that the views and the
# signed-off timing read the same wires. TT_EXTRACT = 1 extracts the typical
# corner again from the final layout in the view's own session instead. The
# sessions on the layout read the parasitics under the layout's own design
# name.
TT_EXTRACT ?= 0
layout_spef = $(if $(filter TT:1,$(1):$(TT_EXTRACT)),$(MODEL_DIR)/TT.spef,$(SIGNOFF_OUT)/parasitics/$(1).spef)

$(VIEW)_SS.lib: $(VIEW)_SS.spef $(MODEL_INPUTS)
	$(call write_model,SS,$(call layout_spef,SS),0)

$(VIEW)_FF.lib: $(VIEW)_FF.spef $(MODEL_INPUTS)
	$(call write_model,FF,$(call layout_spef,FF),0)

ifeq ($(TT_EXTRACT),1)
$(VIEW)_TT.lib $(VIEW)_TT.spef $(MODEL_DIR)/TT.spef &: $(MODEL_INPUTS)
	$(call write_model,TT,$(MODEL_DIR)/TT.spef,1)
	python3 scripts/rename_views.py spef --input $(MODEL_DIR)/TT.spef --old $(TOP) --new $(HANDOFF_NAME) \
	  --output $(VIEW)_TT.spef
else
$(VIEW)_TT.lib: $(VIEW)_TT.spef $(MODEL_INPUTS)
	$(call write_model,TT,$(call layout_spef,TT),0)
endif

# Names inside the views
# Each view is read back, the layout by KLayout, and must carry the views'
# name, and each timing view the model constraints' period as the minimum
# of clk.
view-names: $(HANDOFF_VIEWS) scripts/check_view_names.py
	python3 scripts/check_view_names.py --name $(HANDOFF_NAME) --min-period-ps $(MODEL_PERIOD) \
	  $(foreach corner,$(MODEL_CORNERS),--liberty $(corner) $(VIEW)_$(corner).lib --spef $(VIEW)_$(corner).spef) \
	  --lef $(VIEW).lef --gds $(VIEW).gds --netlist $(VIEW).v $(foreach sdc,$(HANDOFF_SDCS),--sdc $(sdc)) \
	  | tee $(H)/view_names.txt

# The check must refuse copies that each carry one wrong name or period,
# and the router's own view, which states no minimum period
VIEW_NAMES_CASE_DIR := $(H)/names_case
VIEW_NAMES_OTHER := $(if $(filter pqs,$(HANDOFF_NAME)),pqs_1600,pqs)
VIEW_NAMES_CASE = $(VIEW_NAMES_CASE_DIR)/$(HANDOFF_NAME)

view-names-case: $(HANDOFF_VIEWS) tests/cases/view_names_case.py scripts/check_view_names.py
	python3 tests/cases/view_names_case.py --name $(HANDOFF_NAME) --other $(VIEW_NAMES_OTHER) \
	  --liberty $(foreach corner,$(MODEL_CORNERS),$(VIEW)_$(corner).lib) --lef $(VIEW).lef --netlist $(VIEW).v \
	  --spef $(VIEW)_SS.spef --sdc $(VIEW)_func_SS.sdc --output-dir $(VIEW_NAMES_CASE_DIR)
	status=0; python3 scripts/check_view_names.py --name $(HANDOFF_NAME) --min-period-ps $(MODEL_PERIOD) \
	  $(foreach corner,$(MODEL_CORNERS),--liberty $(corner) $(VIEW_NAMES_CASE)_$(corner).lib) \
	  --liberty SS $(MODEL_DIR)/$(HANDOFF_NAME)_SS.lib --lef $(VIEW_NAMES_CASE).lef --gds $(VIEW_NAMES_CASE).gds \
	  --netlist $(VIEW_NAMES_CASE).v --spef $(VIEW_NAMES_CASE)_SS.spef --sdc $(VIEW_NAMES_CASE)_func_SS.sdc \
	  > $(VIEW_NAMES_CASE_DIR)/check.txt || status=$$?; \
	cat $(VIEW_NAMES_CASE_DIR)/check.txt; \
	echo "view-names-case: wrong names and periods, check exit $$status"; \
	test $$status -eq 1; \
	grep -q '^FAIL liberty $(VIEW_NAMES_CASE)_SS.lib: min_period .* ps on clk, expected' $(VIEW_NAMES_CASE_DIR)/check.txt; \
	grep -q '^FAIL liberty $(VIEW_NAMES_CASE)_TT.lib: library $(HANDOFF_NAME)_SS, expected $(HANDOFF_NAME)_TT' \
	  $(VIEW_NAMES_CASE_DIR)/check.txt; \
	grep -q '^FAIL liberty $(VIEW_NAMES_CASE)_FF.lib: cells $(VIEW_NAMES_OTHER), expected' $(VIEW_NAMES_CASE_DIR)/check.txt; \
	grep -q '^FAIL liberty $(MODEL_DIR)/$(HANDOFF_NAME)_SS.lib: pin clk has no min_period' $(VIEW_NAMES_CASE_DIR)/check.txt; \
	grep -q '^FAIL lef .*: macros $(VIEW_NAMES_OTHER), expected' $(VIEW_NAMES_CASE_DIR)/check.txt; \
	grep -q '^FAIL gds .*: top cells $(VIEW_NAMES_OTHER), expected' $(VIEW_NAMES_CASE_DIR)/check.txt; \
	grep -q '^FAIL netlist .*: modules $(VIEW_NAMES_OTHER), expected' $(VIEW_NAMES_CASE_DIR)/check.txt; \
	grep -q '^FAIL spef .*: designs $(VIEW_NAMES_OTHER), expected' $(VIEW_NAMES_CASE_DIR)/check.txt; \
	grep -q '^FAIL sdc .*: current_design $(VIEW_NAMES_OTHER), expected' $(VIEW_NAMES_CASE_DIR)/check.txt; \
	grep -q '^view_names: FAIL, 9 of 9 views carry another name or period' $(VIEW_NAMES_CASE_DIR)/check.txt
	@echo "view-names-case: every wrong name and period was found, as it must be"

# The renamer must refuse a netlist that already holds a module of the new
# name
rename-views-case: tests/cases/rename_taken.v scripts/rename_views.py
	@mkdir -p $(VIEW_NAMES_CASE_DIR)
	status=0; python3 scripts/rename_views.py netlist --input tests/cases/rename_taken.v --old pqs --new pqs_1600 \
	  --output $(VIEW_NAMES_CASE_DIR)/rename_taken.v > $(VIEW_NAMES_CASE_DIR)/rename_taken.log || status=$$?; \
	cat $(VIEW_NAMES_CASE_DIR)/rename_taken.log; \
	test $$status -eq 1; test ! -e $(VIEW_NAMES_CASE_DIR)/rename_taken.v; \
	grep -q 'already declares a module pqs_1600' $(VIEW_NAMES_CASE_DIR)/rename_taken.log
	@echo "rename-views-case: the taken name was refused, as it must be"

# Agreement of the views with the block's own timing
AGREEMENT_DIR := $(H)/agreement

$(AGREEMENT_DIR)/%.tsv: $(VIEW)_%.spef scripts/model_agreement.tcl $(MODEL_SDC) $(MODEL_TIMER_SETUP) $(FINAL_DEF)
	@mkdir -p $(AGREEMENT_DIR)
	MODEL_CORNER=$* MODEL_LIB_FILES="$(call model_libs,$*)" MODEL_SPEF=$(call layout_spef,$*) \
	MODEL_DEF=$(FINAL_DEF) MODEL_SDC=$(MODEL_SDC) AGREEMENT_TSV=$@ MODEL_THREADS=$(MODEL_THREADS) \
	MODEL_TIMER_SETUP=$(MODEL_TIMER_SETUP) $(PNR) -exit scripts/model_agreement.tcl 2>&1 | tee $(AGREEMENT_DIR)/$*.log

AGREEMENT_INPUTS := $(foreach corner,$(MODEL_CORNERS),$(VIEW)_$(corner).lib $(AGREEMENT_DIR)/$(corner).tsv)

TT_SOURCE := $(if $(filter 1,$(TT_EXTRACT)),extracted from the final layout by flow/abstract.tcl,$(SIGNOFF_OUT)/parasitics/TT.spef)

model-agreement: $(AGREEMENT_INPUTS) scripts/model_agreement.py
	python3 scripts/model_agreement.py --output $(H)/agreement.txt \
	  --note "SS and FF parasitics from $(SIGNOFF_OUT)/parasitics, TT parasitics $(TT_SOURCE)" \
	  $(foreach corner,$(MODEL_CORNERS),--compare $(corner) $(VIEW)_$(corner).lib $(AGREEMENT_DIR)/$(corner).tsv)

# The comparison must refuse a view with one setup arc moved by 20 ps, and
# one with a clock-to-output arc taken out
CASE_DIR := $(H)/cases
CASE_INPUT := $(VIEW)_TT.lib $(AGREEMENT_DIR)/TT.tsv

model-agreement-case: $(CASE_INPUT) tests/cases/model_arc_case.py scripts/model_agreement.py
	@mkdir -p $(CASE_DIR)
	python3 tests/cases/model_arc_case.py --input $(VIEW)_TT.lib --output $(CASE_DIR)/$(HANDOFF_NAME)_TT_shifted.lib \
	  --pin 'chain_in_data[0]' --type setup_rising --shift 20
	python3 tests/cases/model_arc_case.py --input $(VIEW)_TT.lib --output $(CASE_DIR)/$(HANDOFF_NAME)_TT_removed.lib \
	  --pin 'chain_out_data[0]' --type rising_edge --remove
	status=0; python3 scripts/model_agreement.py --compare TT $(CASE_DIR)/$(HANDOFF_NAME)_TT_shifted.lib $(AGREEMENT_DIR)/TT.tsv \
	  > $(CASE_DIR)/shifted.log || status=$$?; \
	echo "model-agreement-case: shifted arc, comparer exit $$status"; \
	test $$status -eq 1; grep 'FAIL TT chain_in_data\[0\] setup' $(CASE_DIR)/shifted.log
	status=0; python3 scripts/model_agreement.py --compare TT $(CASE_DIR)/$(HANDOFF_NAME)_TT_removed.lib $(AGREEMENT_DIR)/TT.tsv \
	  > $(CASE_DIR)/removed.log || status=$$?; \
	echo "model-agreement-case: removed arc, comparer exit $$status"; \
	test $$status -eq 2; grep 'MISSING TT chain_out_data\[0\]: delay' $(CASE_DIR)/removed.log

# Hand-off constraints against sign-off
# Each file is read into a fresh session with nothing but the hand-off
# netlist and parasitics and the libraries, and must give sign-off's worst
# setup and hold slack, and the slack of each path in its reports, to
# HANDOFF_SDC_LIMIT: $(1) mode, $(2) corner, $(3) constraints, $(4) output.
HANDOFF_CHECK_DIR := $(H)/sdc_check
HANDOFF_SDC_LIMIT := 0.5

define handoff_timing
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(3) HANDOFF_TIMING=$(4) \
	HANDOFF_PATHS=$(HANDOFF_CHECK_DIR)/expected_$(1)_$(2).tsv HANDOFF_LIB_FILES="$(call timer_libs,$(2))" \
	HANDOFF_NETLIST=$(VIEW).v HANDOFF_SPEF=$(VIEW)_$(2).spef \
	TOP=$(HANDOFF_NAME) $(TIMER) scripts/handoff_timing.tcl 2>&1 | tee $(basename $(4)).log
endef

define handoff_check_rule
$(HANDOFF_CHECK_DIR)/expected_$(1)_$(2).tsv: $(SIGNOFF_OUT)/timing/$(1)/$(2)/setup.rpt $(SIGNOFF_OUT)/timing/$(1)/$(2)/hold.rpt scripts/handoff_sdc_check.py
	@mkdir -p $(HANDOFF_CHECK_DIR)
	python3 scripts/handoff_sdc_check.py paths --setup $(SIGNOFF_OUT)/timing/$(1)/$(2)/setup.rpt \
	  --hold $(SIGNOFF_OUT)/timing/$(1)/$(2)/hold.rpt --output $$@

$(HANDOFF_CHECK_DIR)/$(1)_$(2).tsv: $(VIEW)_$(1)_$(2).sdc $(HANDOFF_CHECK_DIR)/expected_$(1)_$(2).tsv scripts/handoff_timing.tcl | $(TIMER_SEQ_LIBS)
	$$(call handoff_timing,$(1),$(2),$(VIEW)_$(1)_$(2).sdc,$$@)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(MODEL_CORNERS),$(eval $(call handoff_check_rule,$(mode),$(corner)))))

HANDOFF_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(MODEL_CORNERS),$(mode)_$(corner)))

handoff-sdc-check: $(foreach check,$(HANDOFF_CHECKS),$(HANDOFF_CHECK_DIR)/$(check).tsv) scripts/handoff_sdc_check.py
	python3 scripts/handoff_sdc_check.py compare --limit $(HANDOFF_SDC_LIMIT) \
	  $(foreach check,$(HANDOFF_CHECKS),--compare $(lastword $(subst _, ,$(check))) \
	    $(HANDOFF_CHECK_DIR)/expected_$(check).tsv $(HANDOFF_CHECK_DIR)/$(check).tsv) \
	  | tee $(HANDOFF_CHECK_DIR)/check.txt

# The check must refuse the functional constraints at FF with the late input
# delay one ps longer on the port that starts the worst reported setup path
# from a port there
HANDOFF_SDC_CASE_DIR := $(H)/sdc_case

handoff-sdc-case: $(VIEW)_func_FF.sdc $(HANDOFF_CHECK_DIR)/expected_func_FF.tsv tests/cases/sdc_delay_case.py \
  scripts/handoff_timing.tcl scripts/handoff_sdc_check.py | $(TIMER_SEQ_LIBS)
	@mkdir -p $(HANDOFF_SDC_CASE_DIR)
	python3 tests/cases/sdc_delay_case.py --input $(VIEW)_func_FF.sdc --output $(HANDOFF_SDC_CASE_DIR)/$(HANDOFF_NAME)_func_FF.sdc \
	  --expected $(HANDOFF_CHECK_DIR)/expected_func_FF.tsv --side max --shift 1
	$(call handoff_timing,func,FF,$(HANDOFF_SDC_CASE_DIR)/$(HANDOFF_NAME)_func_FF.sdc,$(HANDOFF_SDC_CASE_DIR)/func_FF.tsv)
	status=0; python3 scripts/handoff_sdc_check.py compare --limit $(HANDOFF_SDC_LIMIT) \
	  --compare FF $(HANDOFF_CHECK_DIR)/expected_func_FF.tsv $(HANDOFF_SDC_CASE_DIR)/func_FF.tsv \
	  > $(HANDOFF_SDC_CASE_DIR)/check.txt || status=$$?; \
	cat $(HANDOFF_SDC_CASE_DIR)/check.txt; \
	echo "handoff-sdc-case: shifted port delay, comparer exit $$status"; \
	test $$status -eq 1; grep -q '^FAIL func FF' $(HANDOFF_SDC_CASE_DIR)/check.txt
	@echo "handoff-sdc-case: the shifted port delay was found, as it must be"

# Agreement of the views with the block in context
# Each corner's view and block are timed in the same timer at the specified
# driver and loads and at the ends of the view's index ranges, and the chain
# of two abutted copies is timed flat and with the views, setup at SS and
# hold at FF. The clock period and case analysis are the model constraints'.
CONTEXT_DIR := $(H)/context
CONTEXT_LIMITS ?= signoff/pqs.limits.toml
CONTEXT_LIMIT := 10
CONTEXT_PERIOD := $(shell awk '$$1 == "set" && $$2 == "period" {print $$3}' $(MODEL_SDC))
CONTEXT_CASES := $(shell sed -n 's/^set_case_analysis \([01]\) \[get_ports \([a-z_]*\)\]$$/\2 \1/p' $(MODEL_SDC))
CONTEXT_CHECK_SS := setup
CONTEXT_CHECK_FF := hold

CONTEXT_CONDITIONS := low high spec

# One timing session: $(1) scope, $(2) corner, $(3) Liberty files, $(4)
# netlists, $(5) top, $(6) output, $(7) the conditions or the pair's check,
# $(8) the condition of this session
define context_session
	@mkdir -p $(CONTEXT_DIR)
	CONTEXT_SCOPE=$(1) CONTEXT_CORNER=$(2) CONTEXT_LIB_FILES="$(3)" CONTEXT_NETLISTS="$(4)" CONTEXT_TOP=$(5) \
	CONTEXT_OUT=$(6) CONTEXT_CONDITIONS=$(7) CONTEXT_CHECK=$(7) CONTEXT_CONDITION=$(8) CONTEXT_PERIOD=$(CONTEXT_PERIOD) \
	CONTEXT_CASES="$(CONTEXT_CASES)" CONTEXT_SPEF=$(VIEW)_$(2).spef CONTEXT_JOINED_SPEF=$(CONTEXT_DIR)/joined_$(2).spef \
	CONTEXT_SDC=$(FLAT_SDC) $(TIMER) scripts/context_agreement.tcl 2>&1 | tee $(basename $(6)).log
endef

$(CONTEXT_DIR)/pqs_context.v: $(VIEW).v scripts/context_agreement.py
	@mkdir -p $(CONTEXT_DIR)
	python3 scripts/context_agreement.py wrapper --netlist $(VIEW).v --block $(HANDOFF_NAME) --output $@

# The timer wants the SPEF header's date, vendor, program and version
# lines, which the pair's parasitics lack
$(CONTEXT_DIR)/pqs_pair.v $(CONTEXT_DIR)/joined_SS.spef $(CONTEXT_DIR)/joined_FF.spef &: $(VIEW).v $(VIEW)_SS.spef $(VIEW)_FF.spef scripts/flat_top.py
	$(call flat_pair,$(CONTEXT_DIR),$(VIEW).v,SS:$(VIEW)_SS.spef FF:$(VIEW)_FF.spef,$(HANDOFF_NAME))
	sed -i 's/^\*DESIGN ".*"$$/&\n*DATE ""\n*VENDOR ""\n*PROGRAM ""\n*VERSION ""/' $(CONTEXT_DIR)/joined_SS.spef $(CONTEXT_DIR)/joined_FF.spef

# Sessions of a corner, one a condition: $(1) corner, $(2) condition
define context_rules
$(CONTEXT_DIR)/block_$(1)_$(2).tsv: $(CONTEXT_DIR)/conditions_$(1).tsv $(VIEW).v $(VIEW)_$(1).spef scripts/context_agreement.tcl $(MODEL_SDC) | $(TIMER_SEQ_LIBS)
	$$(call context_session,block,$(1),$$(call timer_libs,$(1)),$(VIEW).v,$(HANDOFF_NAME),$$@,$$<,$(2))

$(CONTEXT_DIR)/view_$(1)_$(2).tsv: $(CONTEXT_DIR)/conditions_$(1).tsv $(VIEW)_$(1).lib $(CONTEXT_DIR)/pqs_context.v scripts/context_agreement.tcl $(MODEL_SDC)
	$$(call context_session,view,$(1),$$(call cell_libs,$(1)) $(VIEW)_$(1).lib,$(CONTEXT_DIR)/pqs_context.v,pqs_context,$$@,$$<,$(2))
endef
$(foreach corner,$(MODEL_CORNERS),$(foreach condition,$(CONTEXT_CONDITIONS),$(eval $(call context_rules,$(corner),$(condition)))))

$(CONTEXT_DIR)/conditions_%.tsv: $(VIEW)_%.lib $(CONTEXT_LIMITS) scripts/context_agreement.py
	@mkdir -p $(CONTEXT_DIR)
	python3 scripts/context_agreement.py conditions --view $< --limits $(CONTEXT_LIMITS) --output $@

$(CONTEXT_DIR)/block_%.tsv: $(foreach condition,$(CONTEXT_CONDITIONS),$(CONTEXT_DIR)/block_%_$(condition).tsv)
	cat $^ > $@

$(CONTEXT_DIR)/view_%.tsv: $(foreach condition,$(CONTEXT_CONDITIONS),$(CONTEXT_DIR)/view_%_$(condition).tsv)
	cat $^ > $@

define chain_rules
$(CONTEXT_DIR)/flat_pair_$(1).tsv: $(CONTEXT_DIR)/pqs_pair.v $(CONTEXT_DIR)/joined_$(1).spef $(VIEW)_$(1).spef $(FLAT_SDC) scripts/context_agreement.tcl | $(TIMER_SEQ_LIBS)
	$$(call context_session,flat_pair,$(1),$$(call timer_libs,$(1)),$(VIEW).v $(CONTEXT_DIR)/pqs_pair.v,pqs_pair,$$@,$(CONTEXT_CHECK_$(1)))

$(CONTEXT_DIR)/view_pair_$(1).tsv: $(CONTEXT_DIR)/pqs_pair.v $(VIEW)_$(1).lib $(FLAT_SDC) scripts/context_agreement.tcl
	$$(call context_session,view_pair,$(1),$$(call cell_libs,$(1)) $(VIEW)_$(1).lib,$(CONTEXT_DIR)/pqs_pair.v,pqs_pair,$$@,$(CONTEXT_CHECK_$(1)))
endef
$(foreach corner,SS FF,$(eval $(call chain_rules,$(corner))))

CONTEXT_INPUTS := $(foreach corner,$(MODEL_CORNERS),$(CONTEXT_DIR)/block_$(corner).tsv $(CONTEXT_DIR)/view_$(corner).tsv) \
  $(foreach corner,SS FF,$(CONTEXT_DIR)/flat_pair_$(corner).tsv $(CONTEXT_DIR)/view_pair_$(corner).tsv)

context-agreement: $(CONTEXT_INPUTS) scripts/context_agreement.py
	python3 scripts/context_agreement.py compare --limit $(CONTEXT_LIMIT) --output $(H)/context_agreement.txt \
	  --note "Views $(VIEW)_CORNER.lib, block $(VIEW).v with $(VIEW)_CORNER.spef (sign-off's parasitics)" \
	  --note "Specified drivers and loads from $(CONTEXT_LIMITS), column constraints $(FLAT_SDC)" \
	  $(foreach corner,$(MODEL_CORNERS),--arcs $(corner) $(VIEW)_$(corner).lib $(CONTEXT_DIR)/block_$(corner).tsv $(CONTEXT_DIR)/view_$(corner).tsv) \
	  $(foreach corner,SS FF,--chain $(corner) $(CONTEXT_CHECK_$(corner)) $(CONTEXT_DIR)/flat_pair_$(corner).tsv $(CONTEXT_DIR)/view_pair_$(corner).tsv)

# The comparison must refuse the SS view with the setup of chain_in_data[0]
# moved by 20 ps, in its arcs and in the chain, and the view with the clock
# to output of chain_out_data[0] taken out
CONTEXT_CASE_DIR := $(CONTEXT_DIR)/cases

$(CONTEXT_CASE_DIR)/$(HANDOFF_NAME)_SS_shifted.lib: $(VIEW)_SS.lib tests/cases/model_arc_case.py
	@mkdir -p $(CONTEXT_CASE_DIR)
	python3 tests/cases/model_arc_case.py --input $< --output $@ --pin 'chain_in_data[0]' --type setup_rising --shift 20

$(CONTEXT_CASE_DIR)/$(HANDOFF_NAME)_SS_removed.lib: $(VIEW)_SS.lib tests/cases/model_arc_case.py
	@mkdir -p $(CONTEXT_CASE_DIR)
	python3 tests/cases/model_arc_case.py --input $< --output $@ --pin 'chain_out_data[0]' --type rising_edge --remove

define context_case_rules
$(CONTEXT_CASE_DIR)/view_$(1)_$(2).tsv: $(CONTEXT_CASE_DIR)/$(HANDOFF_NAME)_SS_$(1).lib $(CONTEXT_DIR)/conditions_SS.tsv $(CONTEXT_DIR)/pqs_context.v scripts/context_agreement.tcl
	$$(call context_session,view,SS,$$(call cell_libs,SS) $$<,$(CONTEXT_DIR)/pqs_context.v,pqs_context,$$@,$(CONTEXT_DIR)/conditions_SS.tsv,$(2))
endef
$(foreach case,shifted removed,$(foreach condition,$(CONTEXT_CONDITIONS),$(eval $(call context_case_rules,$(case),$(condition)))))

$(CONTEXT_CASE_DIR)/view_%.tsv: $(foreach condition,$(CONTEXT_CONDITIONS),$(CONTEXT_CASE_DIR)/view_%_$(condition).tsv)
	cat $^ > $@

$(CONTEXT_CASE_DIR)/view_pair_shifted.tsv: $(CONTEXT_CASE_DIR)/$(HANDOFF_NAME)_SS_shifted.lib $(CONTEXT_DIR)/pqs_pair.v $(FLAT_SDC) scripts/context_agreement.tcl
	$(call context_session,view_pair,SS,$(call cell_libs,SS) $<,$(CONTEXT_DIR)/pqs_pair.v,pqs_pair,$@,setup)

context-agreement-case: $(CONTEXT_DIR)/block_SS.tsv $(CONTEXT_DIR)/flat_pair_SS.tsv $(CONTEXT_CASE_DIR)/view_shifted.tsv \
  $(CONTEXT_CASE_DIR)/view_removed.tsv $(CONTEXT_CASE_DIR)/view_pair_shifted.tsv scripts/context_agreement.py
	status=0; python3 scripts/context_agreement.py compare --limit $(CONTEXT_LIMIT) \
	  --arcs SS $(CONTEXT_CASE_DIR)/$(HANDOFF_NAME)_SS_shifted.lib $(CONTEXT_DIR)/block_SS.tsv $(CONTEXT_CASE_DIR)/view_shifted.tsv \
	  --chain SS setup $(CONTEXT_DIR)/flat_pair_SS.tsv $(CONTEXT_CASE_DIR)/view_pair_shifted.tsv \
	  > $(CONTEXT_CASE_DIR)/shifted.txt || status=$$?; \
	echo "context-agreement-case: shifted arc, comparer exit $$status"; \
	test $$status -eq 1; \
	grep 'FAIL SS chain_in_data\[0\] spec setup' $(CONTEXT_CASE_DIR)/shifted.txt; \
	grep 'chain setup SS data: .* at u_south/chain_in_data\[0\] FAIL' $(CONTEXT_CASE_DIR)/shifted.txt
	status=0; python3 scripts/context_agreement.py compare --limit $(CONTEXT_LIMIT) \
	  --arcs SS $(CONTEXT_CASE_DIR)/$(HANDOFF_NAME)_SS_removed.lib $(CONTEXT_DIR)/block_SS.tsv $(CONTEXT_CASE_DIR)/view_removed.tsv \
	  > $(CONTEXT_CASE_DIR)/removed.txt || status=$$?; \
	echo "context-agreement-case: removed arc, comparer exit $$status"; \
	test $$status -eq 2; grep 'MISSING SS chain_out_data\[0\]: spec delay max rise has no path in the view' $(CONTEXT_CASE_DIR)/removed.txt
	@echo "context-agreement-case: the shifted and the removed arcs were found, as they must be"

.PHONY: handoff view-names view-names-case rename-views-case model-agreement model-agreement-case handoff-sdc-check handoff-sdc-case context-agreement context-agreement-case

# Hand-off views

SIGNOFF_OUT ?= build/signoff/pqs
HANDOFF_DIR ?= build/handoff
MODEL_THREADS ?= 4
MODEL_CORNERS := SS TT FF
MODEL_SDC := constraints/pqs_model.sdc

H := $(HANDOFF_DIR)

# The layout's files are named by their full paths, which no layout rule
# matches, so the hand-off takes the layout as it stands and never starts a
# layout stage.
FINAL_DEF := $(abspath $(LAYOUT_DIR)/11_final.def)
FINAL_GDS := $(abspath $(LAYOUT_DIR)/11_final.gds)
FINAL_LEF := $(abspath $(LAYOUT_DIR)/$(TOP).lef)

# Cell libraries of a corner, with the SRAMs' typical views
model_libs = $(call cell_libs,$(1)) $(MACRO_LIBS)

HANDOFF_VIEWS := $(H)/pqs.gds $(H)/pqs.lef $(H)/pqs.v $(H)/pqs_func.sdc $(H)/pqs_shift.sdc \
  $(foreach corner,$(MODEL_CORNERS),$(H)/pqs_$(corner).lib $(H)/pqs_$(corner).spef)

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

# Layout, abstract and netlist
$(H)/pqs.gds: $(FINAL_GDS)
	@mkdir -p $(H)
	cp $< $@

$(H)/pqs.lef: $(FINAL_LEF) $(FINAL_DEF) scripts/lef_outline.py
	@mkdir -p $(H)
	python3 scripts/lef_outline.py --def $(FINAL_DEF) --tech-lef $(TECH_LEF) --lef $(FINAL_LEF) --output $@

$(H)/pqs.v: $(SIGNOFF_OUT)/layout/final.v
	@mkdir -p $(H)
	cp $< $@

# Constraints by mode
$(H)/pqs_%.sdc: constraints/pqs_%.sdc
	@mkdir -p $(H)
	cp $< $@

# Sign-off's parasitics
$(H)/pqs_%.spef: $(SIGNOFF_OUT)/parasitics/%.spef
	@mkdir -p $(H)
	cp $< $@

# Timing views, each corner in a session of its own: $(1) corner,
# $(2) parasitics, $(3) 1 to extract them first
define write_model
	@mkdir -p $(H)/logs
	MODEL_CORNER=$(1) MODEL_LIB_FILES="$(call model_libs,$(1))" MODEL_SPEF=$(2) MODEL_EXTRACT=$(3) \
	MODEL_DEF=$(FINAL_DEF) MODEL_SDC=$(MODEL_SDC) MODEL_LIB=$(H)/pqs_$(1).lib MODEL_THREADS=$(MODEL_THREADS) \
	$(PNR) -exit flow/abstract.tcl 2>&1 | tee $(H)/logs/abstract_$(1).log
endef

MODEL_INPUTS := flow/abstract.tcl $(MODEL_SDC) $(FINAL_DEF)

$(H)/pqs_SS.lib: $(H)/pqs_SS.spef $(MODEL_INPUTS)
	$(call write_model,SS,$(H)/pqs_SS.spef,0)

$(H)/pqs_FF.lib: $(H)/pqs_FF.spef $(MODEL_INPUTS)
	$(call write_model,FF,$(H)/pqs_FF.spef,0)

# Every view takes sign-off's own extraction, so that the views and the
# signed-off timing read the same wires. TT_EXTRACT = 1 extracts the typical
# corner again from the final layout in the view's own session instead.
TT_EXTRACT ?= 0

ifeq ($(TT_EXTRACT),1)
$(H)/pqs_TT.lib $(H)/pqs_TT.spef &: $(MODEL_INPUTS)
	$(call write_model,TT,$(H)/pqs_TT.spef,1)
else
$(H)/pqs_TT.lib: $(H)/pqs_TT.spef $(MODEL_INPUTS)
	$(call write_model,TT,$(H)/pqs_TT.spef,0)
endif

# Agreement of the views with the block's own timing
AGREEMENT_DIR := $(H)/agreement

$(AGREEMENT_DIR)/%.tsv: $(H)/pqs_%.spef scripts/model_agreement.tcl $(MODEL_SDC) $(FINAL_DEF)
	@mkdir -p $(AGREEMENT_DIR)
	MODEL_CORNER=$* MODEL_LIB_FILES="$(call model_libs,$*)" MODEL_SPEF=$(H)/pqs_$*.spef \
	MODEL_DEF=$(FINAL_DEF) MODEL_SDC=$(MODEL_SDC) AGREEMENT_TSV=$@ MODEL_THREADS=$(MODEL_THREADS) \
	$(PNR) -exit scripts/model_agreement.tcl 2>&1 | tee $(AGREEMENT_DIR)/$*.log

AGREEMENT_INPUTS := $(foreach corner,$(MODEL_CORNERS),$(H)/pqs_$(corner).lib $(AGREEMENT_DIR)/$(corner).tsv)

TT_SOURCE := $(if $(filter 1,$(TT_EXTRACT)),extracted from the final layout by flow/abstract.tcl,$(SIGNOFF_OUT)/parasitics/TT.spef)

model-agreement: $(AGREEMENT_INPUTS) scripts/model_agreement.py
	python3 scripts/model_agreement.py --output $(H)/agreement.txt \
	  --note "SS and FF parasitics from $(SIGNOFF_OUT)/parasitics, TT parasitics $(TT_SOURCE)" \
	  $(foreach corner,$(MODEL_CORNERS),--compare $(corner) $(H)/pqs_$(corner).lib $(AGREEMENT_DIR)/$(corner).tsv)

# The comparison must refuse a view with one setup arc moved by 20 ps, and
# one with a clock-to-output arc taken out
CASE_DIR := $(H)/cases
CASE_INPUT := $(H)/pqs_TT.lib $(AGREEMENT_DIR)/TT.tsv

model-agreement-case: $(CASE_INPUT) tests/cases/model_arc_case.py scripts/model_agreement.py
	@mkdir -p $(CASE_DIR)
	python3 tests/cases/model_arc_case.py --input $(H)/pqs_TT.lib --output $(CASE_DIR)/pqs_TT_shifted.lib \
	  --pin 'chain_in_data[0]' --type setup_rising --shift 20
	python3 tests/cases/model_arc_case.py --input $(H)/pqs_TT.lib --output $(CASE_DIR)/pqs_TT_removed.lib \
	  --pin 'chain_out_data[0]' --type rising_edge --remove
	status=0; python3 scripts/model_agreement.py --compare TT $(CASE_DIR)/pqs_TT_shifted.lib $(AGREEMENT_DIR)/TT.tsv \
	  > $(CASE_DIR)/shifted.log || status=$$?; \
	echo "model-agreement-case: shifted arc, comparer exit $$status"; \
	test $$status -eq 1; grep 'FAIL TT chain_in_data\[0\] setup' $(CASE_DIR)/shifted.log
	status=0; python3 scripts/model_agreement.py --compare TT $(CASE_DIR)/pqs_TT_removed.lib $(AGREEMENT_DIR)/TT.tsv \
	  > $(CASE_DIR)/removed.log || status=$$?; \
	echo "model-agreement-case: removed arc, comparer exit $$status"; \
	test $$status -eq 2; grep 'MISSING TT chain_out_data\[0\]: delay' $(CASE_DIR)/removed.log

.PHONY: handoff model-agreement model-agreement-case

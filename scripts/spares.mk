# Spare gate reach

SPARE_DEF ?= build/eco/layout/14_final.def
SPARE_LIMIT ?= 15
SPARE_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
SPARE_DIR = $(or $(CHECKS_DIR),build/checks)

# Distance from every logic cell to the nearest placed spare of each kind
spare-reach:
	@mkdir -p $(SPARE_DIR)
	python3 scripts/spare_reach.py --def $(SPARE_DEF) --lef $(SPARE_LEFS) --limit $(SPARE_LIMIT) \
	  --summary $(SPARE_DIR)/spare_reach.csv

# The check must refuse a layout with one logic cell 40 um from the spares
spare-reach-case:
	@mkdir -p $(SPARE_DIR)/cases
	! python3 scripts/spare_reach.py --def tests/cases/spare_reach_far.def --lef $(SPARE_LEFS) --limit 15 \
	  | tee $(SPARE_DIR)/cases/spare_reach_far.log
	grep -q 'FAIL  any  : .* (far_logic), 1 cells over 15.0 um' $(SPARE_DIR)/cases/spare_reach_far.log
	grep -q 'FAIL  NAND2: .* 43.7 um (far_logic)' $(SPARE_DIR)/cases/spare_reach_far.log
	grep -q '^spare_reach: FAIL (6 failed)' $(SPARE_DIR)/cases/spare_reach_far.log
	@echo "spare-reach-case: the far cell was found, as it must be"

.PHONY: spare-reach spare-reach-case

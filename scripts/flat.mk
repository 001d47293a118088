# Flat timing of two abutted instances

SIGNOFF_OUT ?= build/signoff/pqs
FLAT_DIR := build/flat
FLAT_NETLIST ?= $(SIGNOFF_OUT)/layout/final.v
FLAT_SPEF_SS ?= $(SIGNOFF_OUT)/parasitics/SS.spef
FLAT_SPEF_FF ?= $(SIGNOFF_OUT)/parasitics/FF.spef
FLAT_SDC ?= constraints/pqs_column_flat.sdc
FLAT_BLOCK_SDC := constraints/pqs_func.sdc
FLAT_THREADS ?= 4

# The specification's chain latency, and the bound the column needs
CHAIN_LATENCY := 3
CHAIN_LATENCY_MAX := 3

# Corners, one session each: name, check, libraries, block parasitics
FLAT_SS = SS setup "$(SLOW_LIB_FILES)" $(FLAT_SPEF_SS)
FLAT_FF = FF hold "$(FAST_LIB_FILES)" $(FLAT_SPEF_FF)

# Writes the pair netlist and the top's nets: $(1) folder, $(2) block
# netlist, $(3) its parasitics at each corner as 'CORNER FILE' pairs, $(4)
# the block's module if not pqs
define flat_pair
	@mkdir -p $(1)
	python3 scripts/flat_top.py --netlist $(2) $(if $(4),--block $(4)) --output $(1)/pqs_pair.v \
	  $(foreach corner,$(3),--spef $(lastword $(subst :, ,$(corner))) $(1)/joined_$(firstword $(subst :, ,$(corner))).spef)
endef

# One timing session on the corner set in $$1 to $$4: $(1) block or pair,
# $(2) SDC, $(3) block netlist, $(4) folder of the pair's inputs, $(5) output
# folder, $(6) the top's parasitics if not the pair's own
flat_session = mkdir -p $(5); \
  FLAT_SCOPE=$(1) FLAT_CORNER=$$1 FLAT_CHECK=$$2 FLAT_LIBS="$$3" FLAT_SPEF=$$4 FLAT_SDC=$(2) \
  FLAT_NETLIST=$(3) FLAT_TOP_NETLIST=$(4)/pqs_pair.v FLAT_JOINED_SPEF=$(or $(6),$(4)/joined_$$1.spef) \
  FLAT_ALONE=$(4)/alone_$$1.txt FLAT_OUT=$(5) FLAT_THREADS=$(FLAT_THREADS) \
  FLAT_LATENCY=$(CHAIN_LATENCY) FLAT_LATENCY_MAX=$(CHAIN_LATENCY_MAX) \
  $(PNR) -exit scripts/flat_timing.tcl 2>&1 | tee $(5)/$(1)_$$1.log

flat-inputs:
	@test -n "$(SLOW_LIB_FILES)" -a -n "$(FAST_LIB_FILES)" || { echo "flat: no corner libraries, include flow/settings.mk"; exit 1; }
	@for file in $(FLAT_NETLIST) $(FLAT_SPEF_SS) $(FLAT_SPEF_FF); do \
	  test -s $$file || { echo "flat: $$file is missing"; exit 1; }; \
	done

# Setup at SS and hold at FF; every session runs, and any failure fails the target
flat-timing: flat-inputs
	$(call flat_pair,$(FLAT_DIR),$(FLAT_NETLIST),SS:$(FLAT_SPEF_SS) FF:$(FLAT_SPEF_FF))
	status=0; \
	for corner in SS FF; do \
	  if [ $$corner = SS ]; then set -- $(FLAT_SS); else set -- $(FLAT_FF); fi; \
	  { $(call flat_session,block,$(FLAT_BLOCK_SDC),$(FLAT_NETLIST),$(FLAT_DIR),$(FLAT_DIR)); } || status=1; \
	  { $(call flat_session,pair,$(FLAT_SDC),$(FLAT_NETLIST),$(FLAT_DIR),$(FLAT_DIR)); } || status=1; \
	done; \
	exit $$status

# The check must fail the pair at a period that the chain cannot meet, with
# the halves of the top's nets left apart, and on a block whose chain takes
# four stages, one of them gated and one fed through the strap
FLAT_CASE_DIR := $(FLAT_DIR)/case
FLAT_CASE_BLOCK := tests/cases/chain_bad_block
FLAT_CASE_SS = SS setup "$(SLOW_LIB_FILES)" $(FLAT_CASE_BLOCK).spef

flat-timing-case: flat-inputs
	$(call flat_pair,$(FLAT_CASE_DIR),$(FLAT_NETLIST),SS:$(FLAT_SPEF_SS))
	set -- $(FLAT_SS); $(call flat_session,block,$(FLAT_BLOCK_SDC),$(FLAT_NETLIST),$(FLAT_CASE_DIR),$(FLAT_CASE_DIR))
	set -- $(FLAT_SS); ! { $(call flat_session,pair,tests/cases/flat_short_period.sdc,$(FLAT_NETLIST),$(FLAT_CASE_DIR),$(FLAT_CASE_DIR)/period); }
	grep -q "FAIL negative setup slack" $(FLAT_CASE_DIR)/period/pair_SS.log
	set -- $(FLAT_SS); ! { $(call flat_session,pair,$(FLAT_SDC),$(FLAT_NETLIST),$(FLAT_CASE_DIR),$(FLAT_CASE_DIR)/unjoined,tests/cases/flat_unjoined.spef); }
	grep -q "with no wire delay" $(FLAT_CASE_DIR)/unjoined/pair_SS.log
	$(call flat_pair,$(FLAT_CASE_DIR)/latency,$(FLAT_CASE_BLOCK).v,SS:$(FLAT_CASE_BLOCK).spef)
	set -- $(FLAT_CASE_SS); $(call flat_session,block,$(FLAT_BLOCK_SDC),$(FLAT_CASE_BLOCK).v,$(FLAT_CASE_DIR)/latency,$(FLAT_CASE_DIR)/latency)
	set -- $(FLAT_CASE_SS); ! { $(call flat_session,pair,$(FLAT_SDC),$(FLAT_CASE_BLOCK).v,$(FLAT_CASE_DIR)/latency,$(FLAT_CASE_DIR)/latency); }
	grep -q "FAIL chain latency 4 cycles" $(FLAT_CASE_DIR)/latency/pair_SS.log
	grep -q "FAIL chain latency: inst_id reaches" $(FLAT_CASE_DIR)/latency/pair_SS.log
	grep -q "FAIL chain latency: .* is clocked through the gate" $(FLAT_CASE_DIR)/latency/pair_SS.log
	@echo "flat-timing-case: the short period, the unjoined nets and the bad chain failed, as they must"

.PHONY: flat-inputs flat-timing flat-timing-case

# Target checks of the final layout

CHECKS_DIR := build/checks
SIGNOFF_OUT ?= build/signoff/pqs
CHECKS_DEF ?= $(LAYOUT_DIR)/11_final.def
CHECK_THREADS ?= 4
SLVT_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TARGET_LEFS = $(TECH_LEF) $(CELL_LEFS) $(SLVT_LEF) $(MACRO_LEFS)
MAX_SLVT_SHARE := 25
UTILIZATION_TOLERANCE := 1.0
TARGET_LIMITS = --slvt-limit $(MAX_SLVT_SHARE) --utilization-tolerance $(UTILIZATION_TOLERANCE)

CLOCK_SDC_func = $(SDC_FUNC)
CLOCK_SDC_shift = $(SDC_SHIFT)
CLOCK_LIBS_SS = $(SLOW_LIB_FILES)
CLOCK_LIBS_FF = $(FAST_LIB_FILES)

# One timing session: $(1) mode, $(2) corner, $(3) DEF, $(4) SPEF, $(5) SDC,
# $(6) name of the log and summary in CHECKS_DIR, $(7) Liberty files in
# place of the corner's
define clock_session
SIGNOFF_MODE=$(1) CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_DEF=$(3) CLOCK_SPEF=$(4) CLOCK_SDC=$(5) \
  CLOCK_LIBS="$(or $(7),$(CLOCK_LIBS_$(2)))" CLOCK_THREADS=$(CHECK_THREADS) CLOCK_SUMMARY=$(CHECKS_DIR)/$(6).csv \
  $(PNR) -exit scripts/clock_insertion.tcl 2>&1 | tee $(CHECKS_DIR)/$(6).log
endef

# Clock insertion at every sink, each mode and corner in a session of its
# own; every session runs, and any failure fails the target. The layout and
# the sign-off extraction are read as they stand, and no stage is started.
clock-insertion:
	@mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/clock_insertion*
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,SS FF, \
	  $(call clock_session,$(mode),$(corner),$(CHECKS_DEF),$(SIGNOFF_OUT)/parasitics/$(corner).spef,$(CLOCK_SDC_$(mode)),clock_insertion_$(mode)_$(corner)) || status=1;)) \
	{ echo "mode,corner,class,pins,min_ps,mean_ps,max_ps,limit_ps"; \
	  cat $(foreach mode,func shift,$(foreach corner,SS FF,$(CHECKS_DIR)/clock_insertion_$(mode)_$(corner).csv)); \
	} > $(CHECKS_DIR)/clock_insertion.csv || status=1; \
	grep -h "^clock_insertion: \(PASS\|FAIL\) (" $(CHECKS_DIR)/clock_insertion_*.log > $(CHECKS_DIR)/clock_insertion.txt || status=1; \
	cat $(CHECKS_DIR)/clock_insertion.txt; \
	exit $$status

# Vt mix and utilization of the final layout
target-check:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_targets.py --def $(CHECKS_DEF) --settings flow/settings.mk \
	  --lef $(TARGET_LEFS) $(TARGET_LIMITS) --summary $(CHECKS_DIR)/targets.csv

.PHONY: clock-insertion target-check

# Both checks must refuse the hand-written bad inputs. The small clock case
# first passes at the real limit, so that its failures below come from the
# lowered limit, the unclocked flop, the missing clock net parasitics, the
# clock slew limit and the SRAMs' missing Liberty alone.
CHECKS_CASE_DIR := $(CHECKS_DIR)/cases

checks-case:
	@mkdir -p $(CHECKS_CASE_DIR)
	$(call clock_session,func,SS,tests/cases/clock_tiny.def,tests/cases/clock_tiny.spef,tests/cases/clock_tiny.sdc,cases/clock_tiny)
	! MAX_INSERTION=50 $(call clock_session,func,SS,tests/cases/clock_tiny.def,tests/cases/clock_tiny.spef,tests/cases/clock_tiny.sdc,cases/clock_limit)
	grep -q "FAIL, 4 sinks over 50 ps" $(CHECKS_CASE_DIR)/clock_limit.log
	! $(call clock_session,func,SS,tests/cases/clock_unclocked.def,tests/cases/clock_tiny.spef,tests/cases/clock_tiny.sdc,cases/clock_unclocked)
	grep -q "FAIL, 1 of 5 sinks have no arrival" $(CHECKS_CASE_DIR)/clock_unclocked.log
	! $(call clock_session,func,SS,tests/cases/clock_tiny.def,tests/cases/clock_partial.spef,tests/cases/clock_tiny.sdc,cases/clock_partial)
	grep -q "FAIL, 1 clock nets have no parasitics, first the one driven by g_gate.*u_icg/GCLK" $(CHECKS_CASE_DIR)/clock_partial.log
	! $(call clock_session,func,SS,tests/cases/clock_tiny.def,tests/cases/clock_tiny.spef,tests/cases/clock_slew.sdc,cases/clock_slew)
	grep -q "FAIL, the SDC limits clock slew" $(CHECKS_CASE_DIR)/clock_slew.log
	! $(call clock_session,func,SS,tests/cases/clock_tiny.def,tests/cases/clock_tiny.spef,tests/cases/clock_tiny.sdc,cases/clock_no_sram_view,$(call cell_libs,SS))
	grep -q "FAIL, 1 cells have no Liberty view, first sram" $(CHECKS_CASE_DIR)/clock_no_sram_view.log
	! python3 scripts/check_targets.py --def tests/cases/targets_bad.def --settings flow/settings.mk \
	  --lef $(TARGET_LEFS) $(TARGET_LIMITS) --summary $(CHECKS_CASE_DIR)/targets_bad.csv 2>&1 | tee $(CHECKS_CASE_DIR)/targets_bad.log
	grep -q "FAIL  SLVT share" $(CHECKS_CASE_DIR)/targets_bad.log
	grep -q "FAIL  utilization" $(CHECKS_CASE_DIR)/targets_bad.log
	@echo "checks-case: every check refused its bad input"

.PHONY: checks-case

# Worst endpoints of the sign-off run by unit, for the run record
worst-endpoints:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/worst_endpoints.py --setup $(SIGNOFF_OUT)/timing/func/SS/sta.tsv \
	  --hold $(SIGNOFF_OUT)/timing/func/FF/sta.tsv > $(CHECKS_DIR)/worst_endpoints.txt
	head -4 $(CHECKS_DIR)/worst_endpoints.txt

# The listing must refuse timing facts with an unparsed slack
worst-endpoints-case:
	! python3 scripts/worst_endpoints.py --setup tests/cases/worst_endpoints_bad.tsv \
	  --hold tests/cases/worst_endpoints_bad.tsv

.PHONY: worst-endpoints worst-endpoints-case

# Chain pins: every north pin has its south twin at the same x, for abutment
pin-table:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/pin_table.py --def $(CHECKS_DEF) > $(CHECKS_DIR)/pin_table.rst

# The pin table must refuse a chain pin off its twin's track
pin-table-case:
	! python3 scripts/pin_table.py --def tests/cases/pin_table_offset.def --data-width 2

.PHONY: pin-table pin-table-case

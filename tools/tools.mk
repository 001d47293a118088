# Tool commands

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= medium
SYNTH_VT ?= LVT RVT

# Synthesis of the block: $(1) output folder, $(2) parameters, $(3) the
# RTL files if not the checkout's, $(4) the constraints if not 1.0's, $(5)
# the threshold voltages if not SYNTH_VT's
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS := $(RTL_FILES) design.json constraints/pqs_func.sdc tools/synth.tcl
LANES ?=

define synthesize
	rm -rf $(1)/stages
	mkdir -p $(1)
	SYNTH_TOP=pqs SYNTH_OUT=$(1) SYNTH_FILES="$(or $(3),$(RTL_FILES))" \
	SYNTH_PARAMETERS="$(2)" SYNTH_SDC=$(or $(4),constraints/pqs_func.sdc) \
	SYNTH_VT="$(or $(5),$(SYNTH_VT))" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTH) tools/synth.tcl 2>&1 | tee $(1)/synth.log
endef

build/synth/pqs.v: $(SYNTH_INPUTS)
	$(call synthesize,build/synth,$(if $(LANES),LANES=$(LANES)))

# Lane counts tried for size, each in a folder of its own
LANES_SWEEP ?= 3 4 5 6 7 8 9

build/synth/lanes/%/pqs.v: $(SYNTH_INPUTS)
	$(call synthesize,build/synth/lanes/$*,LANES=$*)

synth-lanes: $(foreach lanes,$(LANES_SWEEP),build/synth/lanes/$(lanes)/pqs.v)
	@for lanes in $(LANES_SWEEP); do \
	  echo "LANES=$$lanes $$(grep -h 'FLOW-040' build/synth/lanes/$$lanes/synth.log | cut -d' ' -f3-)"; \
	done

.PHONY: synth-lanes

# Synthesis of one unit, for its size and slow paths
UNIT ?= pqs_lane
UNIT_PARAMETERS ?=

synth-unit:
	rm -rf build/synth/units/$(UNIT)
	mkdir -p build/synth/units/$(UNIT)
	SYNTH_TOP=$(UNIT) SYNTH_OUT=build/synth/units/$(UNIT) \
	SYNTH_FILES="$(wildcard $(RTL_FILES))" SYNTH_PARAMETERS="$(UNIT_PARAMETERS)" SYNTH_SDC= \
	SYNTH_VT="$(SYNTH_VT)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTH) tools/synth.tcl 2>&1 | tee build/synth/units/$(UNIT)/synth.log

.PHONY: synth-unit

# The grade's hold repair on its routed layout
HOLD_REPAIR_TCL := tools/hold_repair.tcl

# Equivalence of the flow's last netlist with the RTL: the netlist of the
# latest layout stage, else the synthesized one. The RTL files, synthesis,
# layout and output folders and the cell flavours can be set, for example
# to those of the 1.6 GHz grade.
LAYOUT_DIR ?= build/layout
EQUIV_RTL_FILES ?= $(RTL_FILES)
EQUIV_STAGES ?= build/synth/stages
EQUIV_SYNTH_NETLIST ?= $(patsubst %/stages,%/pqs.v,$(EQUIV_STAGES))
EQUIV_LAYOUT_DIR ?= $(LAYOUT_DIR)
EQUIV_DIR ?= build/equiv
EQUIV_VT ?= $(SYNTH_VT)
EQUIV_FILL_VTS ?= L
EQUIV_DB ?= $(firstword $(wildcard $(addprefix $(EQUIV_LAYOUT_DIR)/,12_final.odb 11_repair.odb 11_final.odb 10_eco.odb \
  9_route.odb 8_groute.odb 7_cts.odb 6_place.odb)))
EQUIV_WALL_S ?= 3600
EQUIV_THREADS ?= 4
EQUIV_LIBS = $(foreach vt,$(EQUIV_VT),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
  $(foreach sram,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
EQUIV_PHYSICAL_CELLS = TAPCELL_ASAP7_75t_L $(foreach vt,$(EQUIV_FILL_VTS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  $(foreach size,1 2 4 6 10,DECAPx$(size)_ASAP7_75t_$(vt)))

# The checker refuses links and inputs in its own folder, so it runs in the
# real folder with every input one level below. It takes the layout as it
# stands and never starts a layout stage.
equiv: $(if $(EQUIV_DB),,$(EQUIV_SYNTH_NETLIST))
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in/lib
	$(if $(EQUIV_DB),LAYOUT_DB=$(EQUIV_DB) LAYOUT_NETLIST=$(EQUIV_DIR)/flow.v $(PNR) -exit tools/write_netlist.tcl,cp $(EQUIV_SYNTH_NETLIST) $(EQUIV_DIR)/flow.v)
	@echo "equiv: $(or $(EQUIV_DB),$(EQUIV_SYNTH_NETLIST)) against the RTL"
	cp $(EQUIV_LIBS) $(EQUIV_DIR)/in/lib/
	gunzip -f $(EQUIV_DIR)/in/lib/*.gz
	$(SYNTH) ref --top pqs $(foreach lib,$(notdir $(EQUIV_LIBS:.gz=)),--lib $(EQUIV_DIR)/in/lib/$(lib)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(EQUIV_RTL_FILES)
	python3 tools/remove_ports.py $(EQUIV_DIR)/flow.v $(EQUIV_DIR)/in/pqs.v scan_out
	cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/pqs.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'pqs'"; \
	  echo "verilog_design2_top: 'pqs'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(notdir $(EQUIV_LIBS:.gz=)),'in/lib/$(lib)'))]"; \
	  echo "ignored_cells: [$(subst $(eval) ,$(comma) ,$(EQUIV_PHYSICAL_CELLS))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equiv.log"; \
	} > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml

comma := ,

.PHONY: equiv

# Scan shift simulation
include tools/scan.mk

# Four-state simulation from reset, in which no control output may be
# unknown once reset has acted
XCHECK_DIR := build/xcheck
XCHECK_SEED ?= 1

xcheck:
	@mkdir -p $(XCHECK_DIR)
	$(SIM) sim -f tb/pqs_tb.f --top pqs_tb --seed $(XCHECK_SEED) +test=xcheck 2>&1 | tee $(XCHECK_DIR)/sim.log
	grep -q '^BENCH PASS' $(XCHECK_DIR)/sim.log

# The same run must fail on a copy of the RTL in which the code buffer's
# full flags are left out of reset, which code_ready reads
XCHECK_CASE_DIR := $(XCHECK_DIR)/case

xcheck-case:
	rm -rf $(XCHECK_CASE_DIR)
	mkdir -p $(XCHECK_CASE_DIR)/rtl
	cp rtl/*.sv $(XCHECK_CASE_DIR)/rtl/
	python3 tests/cases/unreset_register.py rtl/pqs_code_in.sv $(XCHECK_CASE_DIR)/rtl/pqs_code_in.sv \
	  --assignment "half_full <= '0;"
	sed 's|^rtl/|$(XCHECK_CASE_DIR)/rtl/|' tb/pqs_tb.f > $(XCHECK_CASE_DIR)/pqs_tb.f
	! $(SIM) sim -f $(XCHECK_CASE_DIR)/pqs_tb.f --top pqs_tb --seed $(XCHECK_SEED) +test=xcheck 2>&1 \
	  | tee $(XCHECK_CASE_DIR)/sim.log
	grep -q 'unknown control output' $(XCHECK_CASE_DIR)/sim.log
	@echo "xcheck-case: the unreset full flags were found, as they must be"

.PHONY: xcheck xcheck-case

# Column of 16 instances: the normal run and the reset in mid-traffic, each
# of which must end in BENCH PASS
COLUMN_DIR := build/column
COLUMN_RUNS := normal:+seed=1 reset_mid:+test=reset_mid+seed=1

column-bench:
	@mkdir -p $(COLUMN_DIR)
	@status=0; \
	for run in $(COLUMN_RUNS); do \
	  name=$${run%%:*}; args=$$(echo $${run#*:} | sed 's/+/ +/g'); \
	  $(SIM) sim -f tb/pqs_column_tb.f --top pqs_column_tb --seed 1 $$args > $(COLUMN_DIR)/$$name.log 2>&1 || status=1; \
	  if grep -q '^BENCH PASS' $(COLUMN_DIR)/$$name.log; then echo "column-bench: $$name passed"; \
	  else echo "column-bench: $$name FAILED ($(COLUMN_DIR)/$$name.log)"; status=1; fi; \
	done; \
	exit $$status

.PHONY: column-bench

# The column must fail on a copy of the RTL whose credits from below start
# at 8 after reset
COLUMN_CASE_DIR := $(COLUMN_DIR)/case

column-bench-case:
	rm -rf $(COLUMN_CASE_DIR)
	mkdir -p $(COLUMN_CASE_DIR)
	cp -r rtl $(COLUMN_CASE_DIR)/rtl
	patch -s -d $(COLUMN_CASE_DIR) -p1 < tests/cases/fault_credits_after_reset.patch
	sed 's|^rtl/|$(COLUMN_CASE_DIR)/rtl/|' tb/pqs_column_tb.f > $(COLUMN_CASE_DIR)/pqs_column_tb.f
	! $(SIM) sim -f $(COLUMN_CASE_DIR)/pqs_column_tb.f --top pqs_column_tb --seed 1 +seed=1 \
	  > $(COLUMN_CASE_DIR)/sim.log 2>&1
	! grep -q '^BENCH PASS' $(COLUMN_CASE_DIR)/sim.log
	@echo "column-bench-case: the early credits were found, as they must be"

.PHONY: column-bench-case

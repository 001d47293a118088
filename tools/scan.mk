# Scan shift simulation

SCAN_NETLIST ?= build/layout/11_final.v
SCAN_DIR := build/scan
SCAN_SEED ?= 1
SCAN_THREADS ?= 4

SCAN_CELL_DIR = $(PLATFORM_DIR)/verilog/stdcell
SCAN_KIT_CELLS = $(addprefix $(SCAN_CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
SCAN_MODELS := tb/pqs_tb_cells.sv tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_64x256.sv

# The kit has RVT models only. The LVT cells have the same functions, so
# their models are the RVT ones renamed, less the clock gate that the
# testbench cells provide.
$(SCAN_DIR)/cells_lvt.v: $(SCAN_KIT_CELLS)
	mkdir -p $(@D)
	sed -e 's/_75t_R\b/_75t_L/g' $^ | sed -e '/^module ICGx2_ASAP7_75t_L\b/,/^endmodule/d' > $@

# File list: $(1) netlist, $(2) folder with pqs_scan_chains.svh, $(3) list
scan_files = printf '%s\n' $(SCAN_KIT_CELLS) $(SCAN_DIR)/cells_lvt.v $(SCAN_MODELS) $(1) +incdir+$(2) \
  tb/scan/pqs_scan_tb.sv > $(3)

# Simulation: $(1) file list, $(2) log. Every kit file sets its own time
# scale, and the netlist gets 1ns/1ps.
scan_simulate = $(SIM) sim -f $(1) --top pqs_scan_tb --seed $(SCAN_SEED) +pattern_seed=$(SCAN_SEED) \
  -nospecify --timescale 1ns/1ps --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) 2>&1 | tee $(2)

# Trace: $(1) netlist, $(2) output folder
scan_trace = python3 scripts/scan_chains.py $(1) --include $(2)/pqs_scan_chains.svh --json $(2)/chains.json \
  | tee $(2)/chains.log

scan-sim: $(SCAN_DIR)/cells_lvt.v
	@echo "scan-sim: $(SCAN_NETLIST)"
	rm -f $(SCAN_DIR)/pqs_scan_chains.svh $(SCAN_DIR)/chains.json $(SCAN_DIR)/sim.log
	$(call scan_trace,$(SCAN_NETLIST),$(SCAN_DIR))
	$(call scan_files,$(SCAN_NETLIST),$(SCAN_DIR),$(SCAN_DIR)/files.f)
	$(call scan_simulate,$(SCAN_DIR)/files.f,$(SCAN_DIR)/sim.log)
	grep -q '^scan: PASS' $(SCAN_DIR)/sim.log

# Broken copies of the netlist, simulated against the chains of the good
# one. The swap must fail the trace and the simulation; the cut scan enable
# keeps the traced path, so only the simulation can find it.
SCAN_CASE_DIR := $(SCAN_DIR)/case

define scan_case
	mkdir -p $(SCAN_CASE_DIR)/$(1)
	python3 tests/cases/break_scan_netlist.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CASE_DIR)/chains.json \
	  --kind $(1) --output $(SCAN_CASE_DIR)/$(1)/pqs.v
	$(if $(2),! python3 scripts/scan_chains.py $(SCAN_CASE_DIR)/$(1)/pqs.v | tee $(SCAN_CASE_DIR)/$(1)/chains.log)
	$(if $(2),grep -q '^scan_chains: FAIL' $(SCAN_CASE_DIR)/$(1)/chains.log)
	$(call scan_files,$(SCAN_CASE_DIR)/$(1)/pqs.v,$(SCAN_CASE_DIR),$(SCAN_CASE_DIR)/$(1)/files.f)
	! $(call scan_simulate,$(SCAN_CASE_DIR)/$(1)/files.f,$(SCAN_CASE_DIR)/$(1)/sim.log)
	grep -q '^scan: FAIL' $(SCAN_CASE_DIR)/$(1)/sim.log
	test $$(grep -c '^scan: chain .*  \(PASS\|FAIL\)$$' $(SCAN_CASE_DIR)/$(1)/sim.log) -eq 16
	@echo "scan-sim-case: the $(1) netlist failed as expected"
endef

scan-sim-case: $(SCAN_DIR)/cells_lvt.v
	rm -rf $(SCAN_CASE_DIR)
	mkdir -p $(SCAN_CASE_DIR)
	$(call scan_trace,$(SCAN_NETLIST),$(SCAN_CASE_DIR))
	$(call scan_case,swap,trace)
	$(call scan_case,enable,)

.PHONY: scan-sim scan-sim-case

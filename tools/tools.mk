# Tool commands

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= medium
SYNTH_VT ?= LVT RVT

# Synthesis of the block
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LANES ?=

build/synth/pqs.v: $(RTL_FILES) design.json constraints/pqs_func.sdc tools/synth.tcl
	rm -rf build/synth/stages
	mkdir -p build/synth
	SYNTH_TOP=pqs SYNTH_OUT=build/synth SYNTH_FILES="$(RTL_FILES)" \
	SYNTH_PARAMETERS="$(if $(LANES),LANES=$(LANES))" SYNTH_SDC=constraints/pqs_func.sdc \
	SYNTH_VT="$(SYNTH_VT)" SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTH) tools/synth.tcl 2>&1 | tee build/synth/synth.log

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

# Layout stages

include flow/settings.mk

L := $(LAYOUT_DIR)
LAYOUT_COMMON := flow/load.tcl flow/settings.mk flow/layout.mk

# Runs one stage script and keeps its log
define layout_stage
	@mkdir -p $(L)/logs
	set -o pipefail; $(PNR) -exit flow/$(1).tcl 2>&1 | tee $(L)/logs/$(1).log
endef

$(L)/1_floorplan.odb $(L)/1_floorplan.def &: $(NETLIST) flow/floorplan.tcl $(LAYOUT_COMMON)
	$(call layout_stage,floorplan)

$(L)/2_macros.odb $(L)/2_macros.def &: $(L)/1_floorplan.odb flow/macros.tcl $(LAYOUT_COMMON)
	$(call layout_stage,macros)

$(L)/3_pdn.odb $(L)/3_pdn.def &: $(L)/2_macros.odb flow/pdn.tcl $(LAYOUT_COMMON)
	$(call layout_stage,pdn)

$(L)/4_pins.odb $(L)/4_pins.def &: $(L)/3_pdn.odb flow/pins.tcl $(LAYOUT_COMMON)
	$(call layout_stage,pins)

$(L)/5_scan.odb $(L)/5_scan.def &: $(L)/4_pins.odb flow/scan.tcl $(LAYOUT_COMMON)
	$(call layout_stage,scan)

$(L)/6_place.odb $(L)/6_place.def &: $(L)/5_scan.odb flow/place.tcl flow/stitch.tcl $(SDC_FUNC) $(SDC_SHIFT) $(LAYOUT_COMMON)
	$(call layout_stage,place)

$(L)/7_cts.odb $(L)/7_cts.def &: $(L)/6_place.odb flow/cts.tcl $(LAYOUT_COMMON)
	$(call layout_stage,cts)

$(L)/8_groute.odb $(L)/8_groute.def &: $(L)/7_cts.odb flow/groute.tcl $(LAYOUT_COMMON)
	$(call layout_stage,groute)

$(L)/9_route.odb $(L)/9_route.def &: $(L)/8_groute.odb flow/route.tcl $(LAYOUT_COMMON)
	$(call layout_stage,route)

# Parasitics of a routed stage, by the extractor that sign-off runs. The
# router's own extraction read 15% more capacitance on run R8, which put the
# flow's setup 8 ps under sign-off's at SS and its hold 3.5 ps over at FF.
OPENROAD ?= openroad

$(L)/%.spef: $(L)/%.def flow/extract.tcl flow/settings.mk
	@mkdir -p $(L)/logs
	set -o pipefail; EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(OPENROAD) -exit -no_init flow/extract.tcl 2>&1 \
	  | tee $(L)/logs/extract_$*.log

$(L)/10_eco.odb $(L)/10_eco.def &: $(L)/9_route.odb $(L)/9_route.spef flow/eco.tcl $(LAYOUT_COMMON)
	$(call layout_stage,eco)

$(L)/11_final.odb $(L)/11_final.def &: $(L)/10_eco.odb flow/final.tcl $(LAYOUT_COMMON)
	$(call layout_stage,final)

# Timing of the final layout, on its extracted parasitics
$(L)/reports/11_final.setup.rpt: $(L)/11_final.odb $(L)/11_final.spef flow/report.tcl $(LAYOUT_COMMON)
	$(call layout_stage,report)

# Stream the layout with the cells' GDS; the kit has no GDS of the SRAMs,
# which stay as empty cells
$(L)/11_final.gds: $(L)/11_final.def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $(L)/11_final.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --gds $(CELL_GDS) --tech $(LAYER_MAP) --top $(TOP) --output $@

# Static IR drop of the final layout
layout-power: $(L)/11_final.odb flow/power.tcl
	$(call layout_stage,power)

# Stage targets
layout-floorplan: $(L)/4_pins.odb
layout-place: $(L)/6_place.odb
layout-cts: $(L)/7_cts.odb
layout-route: $(L)/9_route.odb
layout: $(L)/11_final.gds $(L)/reports/11_final.setup.rpt

# Floorplan and scan check on the placed layout
layout-check: $(L)/6_place.def
	python3 scripts/check_floorplan.py --def $(L)/6_place.def --floorplan-def $(L)/1_floorplan.def \
	  --settings flow/settings.mk --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# Picture of the latest layout
PICTURE_DEF ?= $(lastword $(wildcard $(L)/4_pins.def $(L)/6_place.def $(L)/7_cts.def $(L)/9_route.def $(L)/11_final.def))
layout-picture:
	python3 scripts/layout_picture.py --def $(PICTURE_DEF) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --output $(L)/layout.png

.PHONY: layout-power layout-floorplan layout-place layout-cts layout-route layout layout-check layout-picture

# The check must refuse the hand-written bad layout
layout-check-case:
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --settings flow/settings.mk \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

.PHONY: layout-check-case

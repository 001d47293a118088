# Layout settings

# Inputs
export NETLIST ?= build/synth/pqs.v
export SDC_FUNC ?= constraints/pqs_func.sdc
export SDC_SHIFT ?= constraints/pqs_shift.sdc
export LAYOUT_DIR ?= build/layout
export TOP = pqs
export THREADS = 8

# Platform
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
export PLATFORM_DIR
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_VTS = L R
export CELL_LEFS = $(foreach vt,$(CELL_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export CELL_GDS = $(foreach vt,$(CELL_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export LAYER_MAP = $(PLATFORM_DIR)/KLayout/asap7.lyt
export RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
# Ohms a cut, from the platform's RC script (V9 as V8), for the extraction
export VIA_RESISTANCES = V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
export SITE = asap7sc7p5t

# Macros
export MACROS = fakeram_256x128 fakeram_256x64 fakeram7_64x256
export MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Corners: slow for setup, fast for hold, each with the macros' typical views
cell_libs = $(foreach vt,$(CELL_VTS),\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(call cell_libs,SS) $(MACRO_LIBS)
export FAST_LIB_FILES = $(call cell_libs,FF) $(MACRO_LIBS)
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL*

# Floorplan
export CORE_UTILIZATION = 62
export LAYOUT_CELL_GROWTH = 27
export ASPECT_RATIO = 1.2
export NOTCH_WIDTH_SHARE = 0.35
export NOTCH_HEIGHT_SHARE = 0.30
export CORE_MARGIN = 1.08
# Outline frozen at RTL freeze; empty to size it from the netlist again
export DIE_WIDTH = 217.998
export DIE_HEIGHT = 261.63

# Macro placement
export MACRO_HALO = 1.08
export CHAIN_CORRIDOR = 18.9
export LUT_CHANNEL = 14.04
export CODEBOOK_CHANNEL = 10.8
export LANE_CHANNEL_MAX = 40.0
export TAP_CELL = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25

# Power grid
export PDN_RAIL_WIDTH = 0.018
export PDN_M5_WIDTH = 0.12
export PDN_M5_PITCH = 2.7
export PDN_M6_WIDTH = 0.288
export PDN_M6_PITCH = 2.7
export PDN_M7_WIDTH = 0.544
export PDN_M7_PITCH = 5.4
export PDN_M8_WIDTH = 1.6
export PDN_M8_PITCH = 5.4
export PDN_M9_WIDTH = 1.6
export PDN_M9_PITCH = 5.4
export M8_RESISTANCE = 8.4e-3
export M9_RESISTANCE = 8.9e-3
export BUMP_PITCH = 43.2
export BUMP_SIZE = 1.6
export SUPPLY_VOLTAGE = 0.63

# Pins
export CHAIN_PIN_LAYERS = M5 M7
export CHAIN_PIN_SHARE = 0.39
export CODE_PIN_LAYER = M5
export NOTCH_PIN_SETBACK = 0.096
export RESULT_PIN_LAYER = M4
export WEST_PIN_LAYERS = M4 M6
export CLOCK_PIN_LAYER = M6

# Scan
export SCAN_CHAINS = 16

# Placement
export PLACE_DENSITY = 0.62
export HOLD_MARGIN = 10
export SETUP_MARGIN = 0
# The ECO times the sign-off extraction. Its hold at FF still reads up to
# 3 ps better than sign-off's on port paths (runs R10 and R11)
export ECO_HOLD_MARGIN = 2

# Clock tree
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export CLOCK_WIRE_LAYER = M5
export CTS_MAX_SKEW = 30
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40
export MAX_INSERTION = 380
export CTS_NDR_LEVELS = half

# Routing
export SIGNAL_LAYERS = M2-M7
export CLOCK_LAYERS = M4-M7
export ROUTE_LAYER_ADJUSTMENTS = M2-M3 0.25 M4-M7 0.10
export ROUTE_WNS_SHARE = 0.05
export FILL_CELLS = $(foreach vt,$(CELL_VTS),$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ \
  DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))

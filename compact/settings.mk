# Compact derivative settings

# Views, named apart from the other releases
export COMPACT_NAME = pqs_compact
COMPACT_PERIOD_NS = 0.6779

# Constraints
COMPACT_SDC_FUNC = constraints/pqs_compact_func.sdc
COMPACT_SDC_SHIFT = constraints/pqs_compact_shift.sdc

# Synthesis: the first flavour gives the flops and the clock buffers
COMPACT_SYNTH_VT = LVT RVT

# Layout: the grade's cell flavours, fill, spares and Vt pass, with one
# 256x256 LUT store among the macros
COMPACT_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x256

# Outline from the derivative's first synthesis by scripts/compact_outline.py
# (run C1), with the growth of the cell area from synthesis to the grade's
# final layout (run F5). The height floor keeps the LUT store and a lane
# buffer, each in its halo, stacked over the notch.
COMPACT_CELL_GROWTH = 25.97
COMPACT_DIE_WIDTH = 205.470
COMPACT_DIE_HEIGHT = 246.780
COMPACT_HEIGHT_FLOOR = 246.7

# Hold repair aims at 5 ps at global route, where 1.0's flow aims at 10,
# and only at real misses at the tree. Each LUT quarter spans the lane row's
# width here, so its load and active clock trees lie further apart, and the
# tree stage's estimate of their wires read hold 30 ps better than global
# route did. At 10 ps the two stages added 17,000 hold buffers and 1.8
# points of utilization (run C1). The final repair still takes every corner
# to 5 ps in sign-off's timing.
COMPACT_HOLD_MARGIN = 5
COMPACT_CTS_HOLD_MARGIN = 0

# Setup repair aims 20 ps past the clock from placement to global route.
# The route stage routes every net again from scratch, which on run C5 put
# setup 46 ps under what the incremental route after the repair had shown,
# on wires inside a LUT quarter, since a quarter spans the lane row's width.
COMPACT_SETUP_MARGIN = 20

# The ECO stage on the routed layout leaves hold to the repair in sign-off's
# timing, which pads only the ends under its margin. At 2 ps the stage's own
# repair added 2,103 buffers for a worst end of -0.2 ps at FF and took the
# layout from 62.64% to 63.01% utilization (run C6).
COMPACT_ECO_HOLD_MARGIN = -20

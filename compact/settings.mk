# Compact derivative settings

# Views, named apart from the other releases
export COMPACT_NAME = pqs_compact
COMPACT_PERIOD_NS = 0.6779

# Constraints
COMPACT_SDC_FUNC = constraints/pqs_compact_func.sdc
COMPACT_SDC_SHIFT = constraints/pqs_compact_shift.sdc

# Synthesis: the first flavour gives the flops and the clock buffers
COMPACT_SYNTH_VT = LVT RVT

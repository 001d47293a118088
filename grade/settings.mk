# 1.6 GHz grade settings

# Views, named apart from release 1.1's
export GRADE_NAME = pqs_1600
GRADE_PERIOD_NS = 0.625

# Constraints
GRADE_SDC_FUNC = constraints/pqs_1600_func.sdc
GRADE_SDC_SHIFT = constraints/pqs_1600_shift.sdc

# Synthesis: the first flavour gives the flops and the clock buffers
GRADE_SYNTH_VT = LVT RVT

# Layout: cells of every flavour share footprints; SLVT stays barred from
# ordinary repair and is spent by slack in a capped pass
GRADE_CELL_VTS = L R SL
GRADE_DONT_USE = $(DONT_USE_CELLS) *_ASAP7_75t_SL
export SLVT_STOP_SHARE = 20

# Hold repair at every corner in sign-off's timing, before fill
export GRADE_HOLD_MARGIN = 5

# Fill from the ordinary flavours
GRADE_FILL_CELLS = $(foreach vt,L R,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ \
  DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))

# Spare gates in 1.1's mix, designed in at placement on a grid, with a
# group added at any logic cell farther than the reach from a spare
export GRADE_SPARE_PITCH = 16.0
export GRADE_SPARE_REACH = 15

# ECO settings

# Checksum of the base layout's final DEF, as laid out by release run R11
BASE_DEF_MD5 := 40cae87f4a3dcd07f12ded5f7ffdd867

# Checksum of the 1.1 layout's final DEF, as laid out by runs R12 and R13
ECO_DEF_MD5 := b2c02a0d042498c9eae696c464949eec

# Spare gates: a group of six on a grid over the rows, inputs tied low by
# one tie cell
export SPARE_PITCH = 20.0
export SPARE_GROUP = {NAND2x1_ASAP7_75t_R {A B}} {NAND2x1_ASAP7_75t_R {A B}} {NOR2x1_ASAP7_75t_R {A B}} \
  {INVx2_ASAP7_75t_R {A}} {AOI22x1_ASAP7_75t_R {A1 A2 B1 B2}} {OAI21x1_ASAP7_75t_R {A1 A2 B}}
export SPARE_TIE_LOADS = 16

# Timing repair: hold to 5 ps in sign-off's timing, setup to 0
export ECO_HOLD_MARGIN_SIGNOFF = 5
export ECO_SETUP_MARGIN = 0

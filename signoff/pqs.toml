# pqs sign-off

include = ["signoff/pqs.limits.toml", "signoff/pqs.bumps.toml"]
name = "pqs-$stage"
design = "design.json"
patience = 3

# The routed layout, or an earlier stage's DEF with -D stage=NAME -D layout_def=FILE
[vars]
stage = "final"
layout_def = "build/layout/11_final.def"

[files]
synth = "build/synth/pqs.v"
def = "$layout_def"
gds = "build/layout/11_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pqs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pqs_shift.sdc"]

# SRAMs, simulated by the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches the 16 chains by location, after synthesis"

# Strap
[[crossing]]
scheme = "static"
from = ["inst_id"]
reason = "inst_id may change only while rst_n is held low for at least 16 cycles, which the testbench asserts"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["code_keep[0]"]
reason = "the interface fixes code_keep[0] at 1 on every beat, so the block reads only code_keep[1]; the bit stays on the port for the network stop's beat format, and an assertion in pqs_code_in checks it"

# Planted failures of the design review's high-severity rows
[[fault]]
name = "first_block_fifo"
patch = "tests/cases/fault_short_first_fifo.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "other_threshold"
patch = "tests/cases/fault_other_threshold.patch"
fails = "bench:run/test=prune"

[[fault]]
name = "short_block_end"
patch = "tests/cases/fault_short_block_end.patch"
fails = "bench:run/test=short_block"

[[fault]]
name = "credits_after_reset"
patch = "tests/cases/fault_credits_after_reset.patch"
fails = "bench:run/test=reset"

[[fault]]
name = "codebook_not_held"
patch = "tests/cases/fault_codebook_not_held.patch"
fails = "bench:run/test=codebook_order"

# Power on the workload
[power]
workload = "test=workload"

# Column of 16 abutted instances
[[extra_bench]]
top = "pqs_column_tb"
files = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeram7_64x256.sv", "tb/pqs_tb_pkg.sv", "tb/pqs_column_tb.sv"]
inc = ["tb"]
plusargs = ["+seed=1", "+test=reset_mid +seed=1"]

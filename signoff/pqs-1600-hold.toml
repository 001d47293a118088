# pqs release 1.4 sign-off: the 1.6 GHz grade with the chain's credit hold, as an ECO on its layout

include = ["signoff/pqs-1600.limits.toml", "signoff/pqs.bumps.toml"]
name = "pqs-1600-hold"
design = "build/hold/1600/src/design.json"
patience = 3


[files]
synth = "build/hold/1600/synth/pqs.v"
def = "build/hold/1600/layout/12_final.def"
gds = "build/hold/1600/layout/12_final.gds"

# The grade's own target: hold at every corner at least 3 ps
[[goal]]
figure = "hold_slack_ns"
min = 0.003

# The grade's layout before fill is the start; its pins are release 1.0's
[frozen]
start = "build/grade/layout/11_repair.def"
keep = ["placement", "pins", "pin_order", "outline"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pqs_1600_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pqs_1600_shift.sdc"]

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

# Planted failures of release 1.1, each moved onto the grade's copy of the
# RTL
[[fault]]
name = "broadcast_ignored"
patch = "build/hold/1600/faults/fault_broadcast_ignored.patch"
fails = "bench:run/test=codebook_order"

# The backlog run's upper bound on the block time
[[fault]]
name = "half_rate_insert"
patch = "build/hold/1600/faults/fault_half_rate_insert.patch"
fails = "bench:run/test=backlog"

[[fault]]
name = "first_block_fifo"
patch = "build/hold/1600/faults/fault_short_first_fifo.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "other_threshold"
patch = "build/hold/1600/faults/fault_other_threshold.patch"
fails = "bench:run/test=prune"

[[fault]]
name = "short_block_end"
patch = "build/hold/1600/faults/fault_short_block_end.patch"
fails = "bench:run/test=short_block"

# A credit lost after reset, which the stall run, which also takes credits
# from below after reset, must catch
[[fault]]
name = "credits_after_reset"
patch = "build/hold/1600/faults/fault_credits_after_reset.patch"
fails = "bench:run/test=stall"

[[fault]]
name = "codebook_not_held"
patch = "build/hold/1600/faults/fault_codebook_not_held.patch"
fails = "bench:run/test=codebook_order"

# Power on the workload
[power]
workload = "test=workload"

# Column of 16 abutted instances, broadcast runs and resets that arrive at
# different cycles included
[[extra_bench]]
top = "pqs_column_tb"
files = ["build/hold/1600/src/tb/models/fakeram_256x128.sv", "build/hold/1600/src/tb/models/fakeram_256x64.sv", "build/hold/1600/src/tb/models/fakeram7_64x256.sv", "build/hold/1600/src/tb/pqs_tb_pkg.sv", "build/hold/1600/src/tb/pqs_column_tb.sv"]
inc = ["build/hold/1600/src/tb"]
plusargs = ["+seed=1", "+test=reset_mid +seed=1",
  "+test=broadcast +seed=1", "+test=broadcast_mid_batch +seed=1", "+test=broadcast_target +seed=1", "+test=broadcast_order +seed=1",
  "+test=broadcast_back_to_back +seed=1", "+test=broadcast_reset +seed=1", "+test=broadcast_held +seed=1", "+test=targeted_only +seed=1",
  "+test=reset_skew +seed=1", "+test=reset_skew +reset_skew=12 +seed=1"]

# The block's bench beyond sign-off's 12 runs: a batch before any codebook
# load, and the codebook-order run with the broadcast test last
[[extra_bench]]
top = "pqs_tb"
files = ["build/hold/1600/src/tb/models/fakeram_256x128.sv", "build/hold/1600/src/tb/models/fakeram_256x64.sv", "build/hold/1600/src/tb/models/fakeram7_64x256.sv", "build/hold/1600/src/tb/pqs_tb_pkg.sv", "build/hold/1600/src/tb/pqs_tb.sv"]
inc = ["build/hold/1600/src/tb"]
plusargs = ["+test=unloaded +seed=1", "+test=codebook_order +broadcast_last +seed=1"]

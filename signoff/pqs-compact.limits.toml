# Motherwort-PQS compact derivative limits, from the block implementation specification and its release 1.3 derivative
kind = "block"
kit = "asap7"
cells = 170000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# The 256x256 LUT store holds and reads what four 1.2 mW 64x256 stores did, so it counts as their sum
macro_mw = { fakeram_256x128 = 2.0, fakeram_256x64 = 1.2, fakeram7_256x256 = 4.8 }

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6779
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "chain_*"
modes = ["func"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "code_*"
modes = ["func"]
input_ns = [0.0, 0.240]
output_ns = [0.0, 0.240]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "result_*"
modes = ["func"]
input_ns = [0.0, 0.240]
output_ns = [0.0, 0.240]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[goal]]
figure = "bench_block_cycles"
max = 2200

# Outline: at least 10% under release 1.0's 57,035 um2 bounding box, at 62% utilization over the L-shaped core
[[goal]]
figure = "die_area_um2"
max = 51300

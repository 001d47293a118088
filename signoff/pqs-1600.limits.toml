# Motherwort-PQS 1.6 GHz speed grade limits, from the block implementation specification and its release 1.2 speed grade
kind = "block"
kit = "asap7"
cells = 170000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# SRAM figures of the specification at 1.475 GHz, scaled with the clock to 1.6 GHz
macro_mw = { fakeram_256x128 = 2.17, fakeram_256x64 = 1.30, fakeram7_64x256 = 1.30 }

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "clk"
modes = ["func"]
# 1.6 GHz
period_ns = 0.6250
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

# Outline at RTL freeze: 218.0 x 261.6 um bounding box, 62% utilization over the L-shaped core
[[goal]]
figure = "die_area_um2"
max = 57100

+incdir+tb
rtl/pqs_clock_gate.sv
rtl/pqs_sram_256x128.sv
rtl/pqs_sram_256x64.sv
rtl/pqs_sram_64x256.sv
rtl/pqs_chain.sv
rtl/pqs_chain_rx.sv
rtl/pqs_codebook.sv
rtl/pqs_lut_builder.sv
rtl/pqs_lut_store.sv
rtl/pqs_lut_slice.sv
rtl/pqs_lut_quarter.sv
rtl/pqs_lut_bank.sv
rtl/pqs_survivor.sv
rtl/pqs_lane.sv
rtl/pqs_code_in.sv
rtl/pqs_topk.sv
rtl/pqs_result_out.sv
rtl/pqs_ctrl.sv
rtl/pqs.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_64x256.sv
tb/pqs_tb_cells.sv
tb/pqs_tb_pkg.sv
tb/pqs_column_tb.sv

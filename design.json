{
  "top": "pqs",
  "files": [
    "rtl/pqs_clock_gate.sv",
    "rtl/pqs_sram_256x128.sv",
    "rtl/pqs_sram_256x64.sv",
    "rtl/pqs_sram_64x256.sv",
    "rtl/pqs_chain.sv",
    "rtl/pqs_chain_rx.sv",
    "rtl/pqs_codebook.sv",
    "rtl/pqs_lut_builder.sv",
    "rtl/pqs_lut_store.sv",
    "rtl/pqs_lut_slice.sv",
    "rtl/pqs_lut_quarter.sv",
    "rtl/pqs_lut_bank.sv",
    "rtl/pqs_survivor.sv",
    "rtl/pqs_lane.sv",
    "rtl/pqs_code_in.sv",
    "rtl/pqs_topk.sv",
    "rtl/pqs_result_out.sv",
    "rtl/pqs_ctrl.sv",
    "rtl/pqs.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.6779, "target_ns": 0.6779}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "pqs_tb",
    "files": [
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/pqs_tb_pkg.sv",
      "tb/pqs_tb.sv"
    ],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=basic", "+test=prune", "+test=short_block", "+test=sram_rewrite", "+test=stall", "+test=backpressure", "+test=reset", "+test=codebook_order", "+test=xcheck", "+test=reset_random"]
  },
  "spec": "doc/specification.rst",
  "model": "model/pqs_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/pqs_func.sdc"]},
  "goal": {"figure": "block_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

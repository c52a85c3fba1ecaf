{
  "top": "qr_engine",
  "files": [
    "rtl/cg_icg.sv", "rtl/sram_64x28.sv",
    "rtl/qr_rsqrt_table.sv", "rtl/qr_log2_table.sv",
    "rtl/qr_norm.sv", "rtl/qr_rate.sv", "rtl/qr_lane.sv", "rtl/qr_seq.sv", "rtl/qr_loader.sv", "rtl/qr_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.941, "target_ns": 0.941}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "bench": {
    "top": "gre_tb",
    "files": [
      "rtl/sync_2ff.sv", "rtl/ch_rx.sv", "rtl/dispatcher.sv", "rtl/collector.sv", "rtl/sorter.sv", "rtl/res_tx.sv",
      "rtl/counters.sv", "rtl/core_regs.sv", "rtl/regs.sv", "rtl/gre_top.sv",
      "tb/models/fakeram7_64x28.sv", "tb/gre_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_qr_0",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/qr_model.py",
  "macros": ["fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/qr_engine/config.mk", "sdc": ["constraints/qr_engine_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "gre_top",
  "files": [
    "rtl/sync_2ff.sv", "rtl/cg_icg.sv", "rtl/sram_64x28.sv",
    "rtl/qr_rsqrt_table.sv", "rtl/qr_log2_table.sv",
    "rtl/qr_norm.sv", "rtl/qr_rate.sv", "rtl/qr_lane.sv", "rtl/qr_seq.sv", "rtl/qr_loader.sv", "rtl/qr_engine.sv",
    "rtl/ch_rx.sv", "rtl/dispatcher.sv", "rtl/collector.sv", "rtl/sorter.sv", "rtl/res_tx.sv",
    "rtl/counters.sv", "rtl/core_regs.sv", "rtl/regs.sv", "rtl/gre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "clk_fab", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fab_n", "active": "low", "sync": false}],
  "bench": {
    "top": "gre_tb",
    "files": ["tb/models/fakeram7_64x28.sv", "tb/gre_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=layers +seed=2",
      "+test=sigma +seed=3",
      "+test=slots +seed=4",
      "+test=backpressure +seed=5",
      "+test=bankwait +seed=12",
      "+test=registers +seed=6",
      "+test=malformed +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_fab +seed=9",
      "+test=reset_both +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=reset_both +seed=11 +verilator+rand+reset+1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/qr_model.py",
  "macros": ["fakeram7_64x28", "qr_engine"],
  "platform": "asap7",
  "flow": {"config": "flow/gre_top/config.mk", "sdc": ["constraints/gre_top_func.sdc"]},
  "goal": {"figure": "bench_group_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "xsa_l3",
  "files": [
    "rtl/xsa_sync.sv",
    "rtl/xsa_clock_gate.sv",
    "rtl/xsa_sram.sv",
    "rtl/xsa_ingress.sv",
    "rtl/xsa_sequencer.sv",
    "rtl/xsa_kv_bcast.sv",
    "rtl/xsa_score.sv",
    "rtl/xsa_softmax.sv",
    "rtl/xsa_accum.sv",
    "rtl/xsa_lane.sv",
    "rtl/xsa_divider.sv",
    "rtl/xsa_normalizer.sv",
    "rtl/xsa_egress.sv",
    "rtl/xsa.sv",
    "rtl/xsa_l3.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "xsa_tb",
    "files": ["tb/fakeram7_64x256.sv", "tb/xsa_l3/xsa_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=idle",
      "+test=quarter",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=backpressure",
      "+test=partial",
      "+test=malformed",
      "+test=extreme",
      "+test=interleave",
      "+test=reset",
      "+test=lead"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/xsa_model.py",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "tools/pnr.mk", "sdc": ["constraints/xsa_func.sdc"]},
  "goal": {"figure": "bench_window_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

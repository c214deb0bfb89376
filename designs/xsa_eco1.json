{
  "top": "xsa",
  "files": [
    "build/eco1/src/rtl/xsa_sync.sv",
    "build/eco1/src/rtl/xsa_clock_gate.sv",
    "build/eco1/src/rtl/xsa_sram.sv",
    "build/eco1/src/rtl/xsa_ingress.sv",
    "build/eco1/src/rtl/xsa_sequencer.sv",
    "build/eco1/src/rtl/xsa_kv_bcast.sv",
    "build/eco1/src/rtl/xsa_score.sv",
    "build/eco1/src/rtl/xsa_softmax.sv",
    "build/eco1/src/rtl/xsa_accum.sv",
    "build/eco1/src/rtl/xsa_lane.sv",
    "build/eco1/src/rtl/xsa_divider.sv",
    "build/eco1/src/rtl/xsa_normalizer.sv",
    "build/eco1/src/rtl/xsa_egress.sv",
    "build/eco1/src/rtl/xsa.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "xsa_tb",
    "files": ["build/eco1/src/tb/fakeram7_64x256.sv", "build/eco1/src/tb/xsa_tb.sv"],
    "inc": [],
    "defines": {"XSA_CASE_FOLDER": "\"build/eco1/src/tests/cases/\""},
    "data": ["build/eco1/src/tests/cases"],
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
  "model": "build/eco1/src/model/xsa_model.py",
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "tools/pnr.mk", "sdc": ["constraints/xsa_func.sdc"]},
  "goal": {"figure": "bench_window_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "mvr",
  "files": [
    "rtl/mvr_apb.v",
    "rtl/mvr_belief.v",
    "rtl/mvr_cand_ram.v",
    "rtl/mvr_cdc.v",
    "rtl/mvr_clock_gate.v",
    "rtl/mvr_cost.v",
    "rtl/mvr_decide.v",
    "rtl/mvr_edge_ram.v",
    "rtl/mvr_lane.v",
    "rtl/mvr_msg_ram.v",
    "rtl/mvr_norm.v",
    "rtl/mvr_reset_sync.v",
    "rtl/mvr_seq.v",
    "rtl/mvr_stream_in.v",
    "rtl/mvr_stream_out.v",
    "rtl/mvr_sync.v",
    "rtl/mvr.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mvr_tb",
    "files": [
      "tb/mvr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=apb",
      "+test=weights",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reset_sweep",
      "+test=strip",
      "+test=malformed",
      "+test=extremes",
      "+test=corners"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mvr_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mvr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

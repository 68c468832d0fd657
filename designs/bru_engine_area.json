{
  "top": "bru_engine",
  "files": [
    "build/eco/src/rtl/bru_pkg.sv",
    "build/eco/src/rtl/lib/*.sv",
    "build/eco/src/rtl/engine/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bru_engine_tb",
    "files": [
      "build/eco/src/tb/bru_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases/engine"
    ],
    "plusargs": [
      "+test=chain",
      "+test=operands",
      "+test=qmin",
      "+test=qmax",
      "+test=twiddle",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +seed=3",
      "+test=reset",
      "+test=workload",
      "+test=moduli"
    ],
    "timescale": "1ns/1ps",
    "seconds": 5
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/bru_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "area/engine.tcl",
    "sdc": [
      "constraints/bru_engine_flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "TP-NTT: Batch NTT Hardware with Application to Relinearization"
    ]
  }
}

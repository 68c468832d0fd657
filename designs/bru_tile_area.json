{
  "top": "bru_tile",
  "files": [
    "build/eco_metal/src/rtl/bru_pkg.sv",
    "build/eco_metal/src/rtl/lib/*.sv",
    "build/eco_metal/src/rtl/engine/*.sv",
    "build/eco_metal/src/rtl/tile/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_reg",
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
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bru_tile_tb",
    "files": [
      "build/eco_metal/src/tb/tile/bru_tile_key_fabric.sv",
      "build/eco_metal/src/tb/tile/bru_tile_ct_source.sv",
      "build/eco_metal/src/tb/tile/bru_tile_res_sink.sv",
      "build/eco_metal/src/tb/tile/bru_tile_reg_master.sv",
      "build/eco_metal/src/tb/bru_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco_metal/src/tests/cases/tile"
    ],
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +seed=3",
      "+test=latency",
      "+test=errors",
      "+test=resets",
      "+test=regs"
    ],
    "timescale": "1ns/1ps",
    "seconds": 15
  },
  "spec": "doc/specification.rst",
  "model": "build/eco_metal/src/model/bru_model.py",
  "macros": [
    "bru_engine",
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "area/tile.tcl",
    "sdc": [
      "constraints/bru_tile_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "TP-NTT: Batch NTT Hardware with Application to Relinearization"
    ]
  }
}

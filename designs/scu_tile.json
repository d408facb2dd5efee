{
  "top": "scu_tile",
  "files": [
    "rtl/scu_pkg.sv",
    "rtl/scu_clock_gate.sv",
    "rtl/scu_context_store.sv",
    "rtl/scu_corner_builder.sv",
    "rtl/scu_prism_unit.sv",
    "rtl/scu_cull_unit.sv",
    "rtl/scu_verdict_line.sv",
    "rtl/scu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "scu_tile_tb",
    "files": [
      "tb/scu_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=columns",
      "+test=edge",
      "+test=random",
      "+test=random +seed=7",
      "+test=reset",
      "+test=threshold"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/scu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile.mk",
    "sdc": [
      "constraints/scu_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "holdenite_scu",
  "files": [
    "rtl/scu_pkg.sv",
    "rtl/scu_bit_length.sv",
    "rtl/scu_booth_encode.sv",
    "rtl/scu_booth_multiplier.sv",
    "rtl/scu_csa_tree.sv",
    "rtl/scu_fill_unit.sv",
    "rtl/scu_fixed_convert.sv",
    "rtl/scu_front.sv",
    "rtl/scu_hr_ram.sv",
    "rtl/scu_magnitude_mask.sv",
    "rtl/scu_prefix_adder.sv",
    "rtl/scu_request_rx.sv",
    "rtl/scu_reset_sync.sv",
    "rtl/scu_result_queue.sv",
    "rtl/scu_row_dispatcher.sv",
    "rtl/scu_fp_decode.sv",
    "rtl/scu_shear_unit.sv",
    "rtl/scu_slot_manager.sv",
    "rtl/scu_stack.sv",
    "rtl/scu_stack_ram.sv",
    "rtl/scu_t_convert.sv",
    "rtl/scu_verdict_collector.sv",
    "rtl/scu_job_counter.sv",
    "rtl/scu_clock_gate.sv",
    "rtl/scu_context_store.sv",
    "rtl/scu_corner_builder.sv",
    "rtl/scu_prism_unit.sv",
    "rtl/scu_cull_unit.sv",
    "rtl/scu_verdict_line.sv",
    "rtl/scu_tile.sv",
    "rtl/holdenite_scu.sv"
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
    "sync": false
  },
  "bench": {
    "top": "scu_tb",
    "files": [
      "tb/scu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=all_survive",
      "+test=rows",
      "+test=fill_busy",
      "+test=config",
      "+test=invalid",
      "+test=edge",
      "+test=leafheavy",
      "+test=sustained",
      "+test=reset",
      "+test=res_stall +seed=2",
      "+test=random_stall +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/scu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "scu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/holdenite_scu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_tests_per_1000_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

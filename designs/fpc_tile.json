{
  "top": "fpc_tile",
  "files": [
    "rtl/fpc_pkg.sv",
    "rtl/fpc_clk_gate.sv",
    "rtl/fpc_tile_popcount.sv",
    "rtl/fpc_tile_lowest.sv",
    "rtl/fpc_tile_ingress.sv",
    "rtl/fpc_tile_templates.sv",
    "rtl/fpc_tile_line_table.sv",
    "rtl/fpc_tile_single_list.sv",
    "rtl/fpc_tile_histogram.sv",
    "rtl/fpc_tile_match.sv",
    "rtl/fpc_tile_update.sv",
    "rtl/fpc_tile_evaluate.sv",
    "rtl/fpc_tile_classify.sv",
    "rtl/fpc_tile_sweep.sv",
    "rtl/fpc_tile_result_queue.sv",
    "rtl/fpc_tile_xbus.sv",
    "rtl/fpc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fpc_tb",
    "files": [
      "rtl/fpc_sync.sv",
      "rtl/fpc_clk_mux.sv",
      "rtl/fpc_clk_tap.sv",
      "rtl/fpc_test_clock_ctrl.sv",
      "rtl/fpc_reset_ctrl.sv",
      "rtl/fpc_top_ingress.sv",
      "rtl/fpc_spine_row.sv",
      "rtl/fpc_result_merge.sv",
      "rtl/fpc_status.sv",
      "rtl/fpc_top.sv",
      "tb/fpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_tile_w0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=directed",
      "+test=sweep",
      "+test=config",
      "+test=status",
      "+test=overflow",
      "+test=stalls +seed=1",
      "+test=core_reset",
      "+test=test_reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fpc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fpc_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "fpc_top",
  "files": [
    "build/eco/src/rtl/fpc_pkg.sv",
    "build/eco/src/rtl/fpc_clk_gate.sv",
    "build/eco/src/rtl/fpc_sync.sv",
    "build/eco/src/rtl/fpc_clk_mux.sv",
    "build/eco/src/rtl/fpc_clk_tap.sv",
    "build/eco/src/rtl/fpc_test_clock_ctrl.sv",
    "build/eco/src/rtl/fpc_reset_ctrl.sv",
    "build/eco/src/rtl/fpc_top_ingress.sv",
    "build/eco/src/rtl/fpc_spine_row.sv",
    "build/eco/src/rtl/fpc_result_merge.sv",
    "build/eco/src/rtl/fpc_status.sv",
    "build/eco/src/rtl/fpc_tile_popcount.sv",
    "build/eco/src/rtl/fpc_tile_lowest.sv",
    "build/eco/src/rtl/fpc_tile_ingress.sv",
    "build/eco/src/rtl/fpc_tile_templates.sv",
    "build/eco/src/rtl/fpc_tile_line_table.sv",
    "build/eco/src/rtl/fpc_tile_single_list.sv",
    "build/eco/src/rtl/fpc_tile_histogram.sv",
    "build/eco/src/rtl/fpc_tile_match.sv",
    "build/eco/src/rtl/fpc_tile_update.sv",
    "build/eco/src/rtl/fpc_tile_evaluate.sv",
    "build/eco/src/rtl/fpc_tile_classify.sv",
    "build/eco/src/rtl/fpc_tile_sweep.sv",
    "build/eco/src/rtl/fpc_tile_result_queue.sv",
    "build/eco/src/rtl/fpc_tile_xbus.sv",
    "build/eco/src/rtl/fpc_tile.sv",
    "build/eco/src/rtl/fpc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fpc_tb",
    "files": [
      "build/eco/src/tb/fpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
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
  "model": "build/eco/src/model/fpc_model.py",
  "macros": [
    "fpc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fpc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Test and Testability Techniques for Open Defects in RAM Address Decoders"
    ]
  }
}

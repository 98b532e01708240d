{
  "top": "daleth_bvh",
  "files": [
    "rtl/daleth_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x64.sv",
    "rtl/tie_cell.sv",
    "rtl/ahb_registers.sv",
    "rtl/command_crossing.sv",
    "rtl/completion_crossing.sv",
    "rtl/engine_control.sv",
    "rtl/update_port.sv",
    "rtl/instance_store.sv",
    "rtl/node_store.sv",
    "rtl/link_store.sv",
    "rtl/leaf_store.sv",
    "rtl/node_stream.sv",
    "rtl/area_unit.sv",
    "rtl/refit_link_reader.sv",
    "rtl/refit_leaf_fetch.sv",
    "rtl/refit_engine.sv",
    "rtl/reciprocal.sv",
    "rtl/quantizer.sv",
    "rtl/bin_merge.sv",
    "rtl/bin_sweep.sv",
    "rtl/cost_evaluator.sv",
    "rtl/sah_core.sv",
    "rtl/node_area.sv",
    "rtl/box_pass.sv",
    "rtl/partitioner.sv",
    "rtl/rebuild_scheduler.sv",
    "rtl/daleth_bvh.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "daleth_bvh_tb",
    "files": [
      "tb/bvh_reference.sv",
      "tb/daleth_bvh_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=refit_order",
      "+test=holes",
      "+test=figures",
      "+test=bins",
      "+test=reset_clk +seed=1",
      "+test=reset_ahb +seed=2",
      "+test=reset_both +seed=3",
      "+test=busy",
      "+test=edges",
      "+test=lopsided",
      "+test=backpressure +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bvh_model",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_rebuild64_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

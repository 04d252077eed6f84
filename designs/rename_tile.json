{
  "top": "rename_tile",
  "files": [
    "rtl/rename_pkg.sv",
    "rtl/rename_clock_gate.sv",
    "rtl/rename_lockup_latch.sv",
    "rtl/rename_capture.sv",
    "rtl/rename_compare.sv",
    "rtl/rename_alias_table.sv",
    "rtl/rename_read.sv",
    "rtl/rename_allocate.sv",
    "rtl/rename_checkpoint.sv",
    "rtl/rename_output.sv",
    "rtl/rename_picker.sv",
    "rtl/rename_free_list.sv",
    "rtl/rename_share_count.sv",
    "rtl/rename_bus_stage.sv",
    "rtl/rename_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "bus_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rename_tile_tb",
    "files": [
      "model/rename_tile_model.sv",
      "tb/rename_tile_bench_pkg.sv",
      "tb/rename_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=random +seed=5",
      "+test=config +seed=7",
      "+test=workload",
      "+test=reset",
      "+test=review",
      "+test=recovery",
      "+test=tags +then=list",
      "+test=ten_free"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rename_tile_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/rename_tile/settings.tcl",
    "sdc": [
      "constraints/rename_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
{
  "top": "rename_stripe",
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
    "rtl/rename_tile.sv",
    "rtl/rename_sync.sv",
    "rtl/rename_reset_sync.sv",
    "rtl/rename_clock_div.sv",
    "rtl/rename_clock_mux.sv",
    "rtl/rename_scan_ctrl.sv",
    "rtl/rename_tap.sv",
    "rtl/rename_apb_regs.sv",
    "rtl/rename_bus_retime.sv",
    "rtl/rename_stripe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "bus_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rename_stripe_tb",
    "files": [
      "model/rename_tile_model.sv",
      "tb/rename_tile_bench_pkg.sv",
      "model/rename_stripe_model.sv",
      "tb/rename_stripe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=bus",
      "+test=apb",
      "+test=apb_reset",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=config",
      "+test=tap",
      "+test=scan",
      "+test=workload",
      "+test=capacity",
      "+test=stall"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/rename_stripe_model.sv",
  "macros": [
    "rename_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rename_stripe/settings.tcl",
    "sdc": [
      "constraints/rename_stripe/func.sdc"
    ]
  },
  "goal": {
    "figure": "all_levels_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
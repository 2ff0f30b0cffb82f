{
  "top": "rescaler",
  "files": [
    "rtl/rescaler_pkg.sv",
    "rtl/cdc_sync.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_bank.sv",
    "rtl/database.sv",
    "rtl/window_aligner.sv",
    "rtl/horizontal_accumulator.sv",
    "rtl/vertical_accumulator.sv",
    "rtl/normalizer.sv",
    "rtl/output_stage.sv",
    "rtl/step_generator.sv",
    "rtl/reciprocal_divider.sv",
    "rtl/descriptor_commit.sv",
    "rtl/write_port.sv",
    "rtl/axi_regfile.sv",
    "rtl/rescaler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.696,
      "target_ns": 8.696
    },
    {
      "port": "clk_axi",
      "period_ns": 17.392,
      "target_ns": 17.392
    },
    {
      "port": "clk_wr",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_wr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rescaler_tb",
    "files": [
      "tb/rescaler_model.sv",
      "tb/rescaler_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=windows",
      "+test=downscale",
      "+test=commit",
      "+test=blanking_load",
      "+test=axi",
      "+test=reset_each",
      "+test=reset_all_minimum",
      "+test=reset_random +seed=1",
      "+test=reset_random +seed=2",
      "+test=reset_link_sweep",
      "+test=reset_commit_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rescaler_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rescaler/setup.tcl",
    "sdc": [
      "constraints/rescaler.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

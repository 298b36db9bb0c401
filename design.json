{
  "top": "ecr_top",
  "files": [
    "rtl/ecr_apb_registers.sv",
    "rtl/ecr_bin_table.sv",
    "rtl/ecr_broadcast.sv",
    "rtl/ecr_clock_gate.sv",
    "rtl/ecr_config.sv",
    "rtl/ecr_config_core.sv",
    "rtl/ecr_counters.sv",
    "rtl/ecr_dispatcher.sv",
    "rtl/ecr_free_map.sv",
    "rtl/ecr_lists.sv",
    "rtl/ecr_record_store.sv",
    "rtl/ecr_sram_bintable.sv",
    "rtl/ecr_sram_record.sv",
    "rtl/ecr_sync.sv",
    "rtl/ecr_tile.sv",
    "rtl/ecr_tile_buffer.sv",
    "rtl/ecr_tile_clock.sv",
    "rtl/ecr_tile_mask.sv",
    "rtl/ecr_tile_output.sv",
    "rtl/ecr_tile_rows.sv",
    "rtl/ecr_tile_setup.sv",
    "rtl/ecr_tile_stepper.sv",
    "rtl/ecr_top.sv",
    "rtl/ecr_writer.sv",
    "rtl/ecr_writer_bins.sv",
    "rtl/ecr_writer_edge.sv",
    "rtl/ecr_writer_input.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ecr_tb",
    "files": [
      "tb/ecr_tb_pkg.sv",
      "tb/ecr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=edges",
      "+test=store_full",
      "+test=collisions",
      "+test=empty_replays",
      "+test=small_bins",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=idle",
      "+test=binning"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ecr_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "ecr_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ecr_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_tests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "ecr_tile",
  "files": [
    "rtl/ecr_tile.sv",
    "rtl/ecr_tile_buffer.sv",
    "rtl/ecr_tile_mask.sv",
    "rtl/ecr_tile_output.sv",
    "rtl/ecr_tile_rows.sv",
    "rtl/ecr_tile_setup.sv",
    "rtl/ecr_tile_stepper.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "ecr_tb",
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
      "rtl/ecr_tile_clock.sv",
      "rtl/ecr_top.sv",
      "rtl/ecr_writer.sv",
      "rtl/ecr_writer_bins.sv",
      "rtl/ecr_writer_edge.sv",
      "rtl/ecr_writer_input.sv",
      "tb/ecr_tb_pkg.sv",
      "tb/ecr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.g_tile[0].u_tile",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ecr_tile.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

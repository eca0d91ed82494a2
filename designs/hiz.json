{
  "top": "hiz",
  "files": [
    "rtl/hiz_clock_gate.sv",
    "rtl/hiz_sram.sv",
    "rtl/hiz_first_set.sv",
    "rtl/hiz_word_min.sv",
    "rtl/hiz_word_min3.sv",
    "rtl/hiz_update_entry.sv",
    "rtl/hiz_update_table.sv",
    "rtl/hiz_bank_engine.sv",
    "rtl/hiz_clear_walker.sv",
    "rtl/hiz_query_pipeline.sv",
    "rtl/hiz_partition.sv",
    "rtl/hiz_sync.sv",
    "rtl/hiz_reset.sv",
    "rtl/hiz_round_robin.sv",
    "rtl/hiz_tile_address.sv",
    "rtl/hiz_raster_ingress.sv",
    "rtl/hiz_config.sv",
    "rtl/hiz_query_crossbar.sv",
    "rtl/hiz_verdict_gather.sv",
    "rtl/hiz_output_queue.sv",
    "rtl/hiz_depth_channel.sv",
    "rtl/hiz_return_crossbar.sv",
    "rtl/hiz_sensor_interface.sv",
    "rtl/hiz.sv"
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
    "top": "hiz_tb",
    "files": [
      "tb/droop_sensor_env.sv",
      "tb/hiz_random.sv",
      "tb/hiz_ref_model.sv",
      "tb/hiz_stimulus.sv",
      "tb/hiz_depth_unit.sv",
      "tb/hiz_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=returns",
      "+test=clear",
      "+test=config",
      "+test=fill",
      "+test=bank_rate",
      "+test=reset",
      "+test=epoch",
      "+test=sensor",
      "+test=random",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/hiz_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "droop_sensor",
    "hiz_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hiz/setup.tcl",
    "sdc": [
      "constraints/hiz_func.sdc"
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

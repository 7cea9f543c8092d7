{
  "top": "tbr",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_stage.sv",
    "rtl/lib/sram_2p_64x64.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/cull_lane/cull_lane.sv",
    "rtl/cull_lane/cull_queue.sv",
    "rtl/cull_lane/cull_result.sv",
    "rtl/cull_lane/cull_setup.sv",
    "rtl/cull_lane/cull_slot.sv",
    "rtl/cull_lane/cull_start.sv",
    "rtl/cull_lane/cull_walk.sv",
    "rtl/tbr/axi_regs.sv",
    "rtl/tbr/dispatcher.sv",
    "rtl/tbr/lane_fanout.sv",
    "rtl/tbr/mbist.sv",
    "rtl/tbr/mc_receiver.sv",
    "rtl/tbr/record_fifo.sv",
    "rtl/tbr/reset_ctrl.sv",
    "rtl/tbr/retire.sv",
    "rtl/tbr/seq_merge.sv",
    "rtl/tbr/status_counters.sv",
    "rtl/tbr/tbr.sv",
    "rtl/tbr/tile_filter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tbr_tb",
    "files": [
      "sim/fakeregfile_64x64.sv",
      "tb/tbr_ref_model.sv",
      "tb/tbr_stimulus.sv",
      "tb/tbr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=traffic",
      "+test=backpressure",
      "+test=workload",
      "+test=boxes",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=domain_resets",
      "+test=registers",
      "+test=config_commit",
      "+test=merge_gaps",
      "+test=credits",
      "+test=mbist"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/tbr_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "cull_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tbr/config.mk",
    "sdc": [
      "constraints/tbr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_triangles_per_kilocycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

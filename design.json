{
  "top": "pme_top",
  "files": [
    "rtl/pme_sync.v",
    "rtl/pme_reset_sync.v",
    "rtl/pme_clock_gate.v",
    "rtl/pme_node_bank.v",
    "rtl/pme_segment_ram.v",
    "rtl/pme_flow_ram.v",
    "rtl/pme_lane_beat_reader.v",
    "rtl/pme_lane_class_table.v",
    "rtl/pme_lane_context.v",
    "rtl/pme_lane_counters.v",
    "rtl/pme_lane_fetch.v",
    "rtl/pme_lane_flow_state.v",
    "rtl/pme_lane_match_fifo.v",
    "rtl/pme_lane_match_flags.v",
    "rtl/pme_lane_scheduler.v",
    "rtl/pme_lane_segment_buffer.v",
    "rtl/pme_lane.v",
    "rtl/pme_top_apb.v",
    "rtl/pme_top_bus_stage.v",
    "rtl/pme_top_ingress.v",
    "rtl/pme_top_merge_node.v",
    "rtl/pme_top_pipe.v",
    "rtl/pme_top_readback_stage.v",
    "rtl/pme_top_registers.v",
    "rtl/pme_top_skid.v",
    "rtl/pme_top_steer.v",
    "rtl/pme_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pme_tb",
    "files": [
      "tb/pme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=worst",
      "+test=packet",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=reload",
      "+test=backpressure +seed=7",
      "+test=short",
      "+test=counters",
      "+test=alphabet",
      "+test=review"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pme_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "pme_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/top/pme_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

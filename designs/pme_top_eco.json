{
  "top": "pme_top",
  "files": [
    "build/eco/rtl/pme_sync.v",
    "build/eco/rtl/pme_reset_sync.v",
    "build/eco/rtl/pme_clock_gate.v",
    "build/eco/rtl/pme_node_bank.v",
    "build/eco/rtl/pme_segment_ram.v",
    "build/eco/rtl/pme_flow_ram.v",
    "build/eco/rtl/pme_lane_beat_reader.v",
    "build/eco/rtl/pme_lane_class_table.v",
    "build/eco/rtl/pme_lane_context.v",
    "build/eco/rtl/pme_lane_counters.v",
    "build/eco/rtl/pme_lane_fetch.v",
    "build/eco/rtl/pme_lane_flow_state.v",
    "build/eco/rtl/pme_lane_match_fifo.v",
    "build/eco/rtl/pme_lane_match_flags.v",
    "build/eco/rtl/pme_lane_scheduler.v",
    "build/eco/rtl/pme_lane_segment_buffer.v",
    "build/eco/rtl/pme_lane.v",
    "build/eco/rtl/pme_top_apb.v",
    "build/eco/rtl/pme_top_bus_stage.v",
    "build/eco/rtl/pme_top_ingress.v",
    "build/eco/rtl/pme_top_merge_node.v",
    "build/eco/rtl/pme_top_pipe.v",
    "build/eco/rtl/pme_top_port_stage.v",
    "build/eco/rtl/pme_top_readback_stage.v",
    "build/eco/rtl/pme_top_registers.v",
    "build/eco/rtl/pme_top_skid.v",
    "build/eco/rtl/pme_top_steer.v",
    "build/eco/rtl/pme_top.v"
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
    "config": "eco/config.mk",
    "sdc": [
      "eco/pme_top_eco.func.sdc"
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

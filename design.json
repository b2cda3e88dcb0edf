{
  "top": "pme_top",
  "files": ["rtl/pme_sync.v", "rtl/pme_reset_sync.v", "rtl/pme_clock_gate.v",
            "rtl/pme_node_bank.v", "rtl/pme_segment_ram.v", "rtl/pme_flow_ram.v",
            "rtl/pme_lane.v", "rtl/pme_top.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
             {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {"top": "pme_tb", "files": ["tb/pme_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "timescale": "1ns/1ps",
            "plusargs": ["+test=workload"]},
  "spec": "doc/specification.rst",
  "model": "model/pme_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["flow/top/pme_top.func.sdc"]},
  "goal": {"figure": "lane_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "evf_top",
  "files": [
    "rtl/common/evf_pkg.sv",
    "rtl/common/evf_clock_gate.sv",
    "rtl/common/evf_reset_sync.sv",
    "rtl/common/evf_rf_128x64.sv",
    "rtl/common/evf_sram_256x34.sv",
    "rtl/common/evf_sram_256x64.sv",
    "rtl/common/evf_station.sv",
    "rtl/common/evf_sync.sv",
    "rtl/tile/evf_expander.sv",
    "rtl/tile/evf_input_fifo.sv",
    "rtl/tile/evf_lane.sv",
    "rtl/tile/evf_tile.sv",
    "rtl/tile/evf_wheel.sv",
    "rtl/xbar/evf_xbar.sv",
    "rtl/xbar/evf_xbar_arbiter.sv",
    "rtl/xbar/evf_xbar_output.sv",
    "rtl/xbar/evf_xbar_queue.sv",
    "rtl/xbar/evf_xbar_switch.sv",
    "rtl/top/evf_apb.sv",
    "rtl/top/evf_counters.sv",
    "rtl/top/evf_link.sv",
    "rtl/top/evf_reset_pipe.sv",
    "rtl/top/evf_store.sv",
    "rtl/top/evf_store_free.sv",
    "rtl/top/evf_store_quarter.sv",
    "rtl/top/evf_tau.sv",
    "rtl/top/evf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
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
    "top": "evf_tb",
    "files": [
      "tb/evf_ref_pkg.sv",
      "tb/evf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=wheel_rate",
      "+test=latency",
      "+test=spill",
      "+test=order",
      "+test=stall",
      "+test=link",
      "+test=apb",
      "+test=wrap",
      "+test=reset",
      "+test=apb_reset",
      "+test=full_store"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/evf_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeregfile_128x64",
    "evf_tile",
    "evf_xbar"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/evf_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
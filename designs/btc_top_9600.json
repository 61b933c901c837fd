{
  "top": "btc_top",
  "files": [
    "build/grade_9600/rtl/common/*.sv",
    "build/grade_9600/rtl/channel/*.sv",
    "build/grade_9600/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "mem0_hi_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "mem1_hi_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "mem2_hi_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "mem3_hi_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "mem0_lo_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "mem1_lo_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "mem2_lo_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "mem3_lo_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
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
      "port": "ch_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "btc_top_tb",
    "files": [
      "tb/common/btc_ref_pkg.sv",
      "tb/common/mem_ctrl_model.sv",
      "build/grade_9600/tb/top_bench_pkg.sv",
      "tb/top/top_port_monitor.sv",
      "build/grade_9600/tb/btc_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rate",
      "+test=backpressure",
      "+test=errors",
      "+test=flips",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_channel",
      "+test=reset_reg",
      "+test=reset_all",
      "+test=random +seed=1",
      "+test=base_invalidate"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/common/btc_ref_pkg.sv",
  "macros": [
    "fakeram7_64x21",
    "fakeram_256x128",
    "fakeregfile_32x46",
    "fakeregfile_128x64",
    "btc_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/btc_top.cfg",
    "sdc": [
      "sdc/btc_top/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

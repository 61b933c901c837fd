{
  "top": "btc_channel",
  "files": [
    "build/grade_9600/rtl/common/*.sv",
    "build/grade_9600/rtl/channel/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mem_hi_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "mem_lo_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    }
  ],
  "bench": {
    "top": "btc_channel_tb_9600",
    "files": [
      "tb/common/btc_ref_pkg.sv",
      "tb/common/mem_ctrl_model.sv",
      "build/grade_9600/tb/btc_channel_tb_9600.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=hits",
      "+test=misses",
      "+test=flips",
      "+test=flood",
      "+test=rate",
      "+test=core_reset",
      "+test=ch_reset",
      "+test=reset_sweep",
      "+test=commands",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=base_invalidate"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/common/btc_ref_pkg.sv",
  "macros": [
    "fakeram7_64x21",
    "fakeram_256x128",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/btc_channel.cfg",
    "sdc": [
      "sdc/btc_channel/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_ch_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

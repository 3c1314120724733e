{
  "top": "mce_top",
  "files": [
    "rtl/mce_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/part/*.sv",
    "rtl/mce_part.sv",
    "rtl/top/*.sv",
    "rtl/mce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "lclk0",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "lclk1",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "lclk2",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "lclk3",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_link0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_link1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_link2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_link3_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mce_tb",
    "files": [
      "sim/fakeregfile_128x64.sv",
      "tb/mce_tb_pkg.sv",
      "tb/mce_ref_model.sv",
      "tb/mce_board_model.sv",
      "tb/mce_host_model.sv",
      "tb/mce_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=short_in_phase,aligned_short,short_phases,fetch_refusal",
      "+test=long_messages",
      "+test=core_reset,core_reset_resend",
      "+test=link_reset,link_reset_errors",
      "+test=apb_reset",
      "+test=link_hold",
      "+test=tready_low",
      "+test=framing_errors",
      "+test=round_trips",
      "+test=credit_restart",
      "+test=trace_config"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/mce_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "mce_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mce_top/config.mk",
    "sdc": [
      "constraints/mce_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ob_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
{
  "top": "flagtail_tsd",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_handshake.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/occ.sv",
    "rtl/fifo_ram_128x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/rx_align.sv",
    "rtl/rx_regs.sv",
    "rtl/rx_fifo.sv",
    "rtl/reg_bridge.sv",
    "rtl/ahb_regs.sv",
    "rtl/parser.sv",
    "rtl/ctx_sched.sv",
    "rtl/lane.sv",
    "rtl/rob.sv",
    "rtl/axis_out.sv",
    "rtl/core_regs.sv",
    "rtl/decode_core.sv",
    "rtl/flagtail_tsd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "clk_rx",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "flagtail_tsd_tb",
    "files": [
      "tb/flagtail_tsd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rotation",
      "+test=alternate",
      "+test=bursts",
      "+test=random +seed=1",
      "+test=short_runs",
      "+test=rx_reset",
      "+test=core_reset",
      "+test=ahb,hresetn_data",
      "+test=overflow",
      "+test=realign,resync_gap",
      "+test=reset_pulses,hunt_mark,pad_fill,hresetn_last,hclk_stopped,stopped_far_clock,far_reset_slow,hresetn_abandon"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tsd_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": 100.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

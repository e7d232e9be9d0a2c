{
  "top": "girona_ed",
  "files": [
    "rtl/ed_prbs_pkg.sv",
    "rtl/ed_ahb_slave.sv",
    "rtl/ed_bank.sv",
    "rtl/ed_bridge.sv",
    "rtl/ed_capture.sv",
    "rtl/release-1.0/ed_checker.sv",
    "rtl/ed_clock_gate.sv",
    "rtl/ed_clock_mux.sv",
    "rtl/ed_fifo.sv",
    "rtl/ed_gearbox.sv",
    "rtl/ed_hypothesis.sv",
    "rtl/ed_lane.sv",
    "rtl/ed_memory_clock_gate.sv",
    "rtl/ed_ram_256x64.sv",
    "rtl/ed_regfile_64x64.sv",
    "rtl/ed_regs.sv",
    "rtl/ed_reset_sync.sv",
    "rtl/ed_ring.sv",
    "rtl/release-1.0/ed_search.sv",
    "rtl/ed_stream.sv",
    "rtl/ed_sync.sv",
    "rtl/ed_tracker.sv",
    "rtl/girona_ed.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.74074,
      "target_ns": 0.74074
    },
    {
      "port": "fwd_clk_0",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "fwd_clk_1",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "fwd_clk_2",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "fwd_clk_3",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "fwd_clk_4",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "fwd_clk_5",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "fwd_clk_6",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "fwd_clk_7",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "fwd_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "fwd_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "fwd_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "fwd_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "fwd_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "fwd_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "fwd_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "fwd_rst_n_7",
      "active": "low",
      "sync": false
    }
  ],
  "macros": [
    "ed_lane",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7"
}
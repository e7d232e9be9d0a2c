{
  "top": "ed_lane",
  "files": [
    "rtl/ed_prbs_pkg.sv",
    "rtl/ed_clock_gate.sv",
    "rtl/ed_clock_mux.sv",
    "rtl/ed_reset_sync.sv",
    "rtl/ed_sync.sv",
    "rtl/ed_capture.sv",
    "rtl/ed_fifo.sv",
    "rtl/ed_gearbox.sv",
    "rtl/ed_hypothesis.sv",
    "rtl/release-1.0/ed_search.sv",
    "rtl/ed_tracker.sv",
    "rtl/release-1.0/ed_checker.sv",
    "rtl/ed_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.74074,
      "target_ns": 0.74074
    },
    {
      "port": "fwd_clk",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "scan_clk",
      "period_ns": 0.74074,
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
      "port": "fwd_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "macros": [],
  "platform": "asap7"
}
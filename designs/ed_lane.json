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
    "rtl/ed_search.sv",
    "rtl/ed_tracker.sv",
    "rtl/ed_checker.sv",
    "rtl/ed_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.74074, "target_ns": 0.74074},
    {"port": "fwd_clk", "period_ns": 1.2047, "target_ns": 1.2047},
    {"port": "scan_clk", "period_ns": 0.74074, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fwd_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "girona_ed_tb",
    "instance": "dut.u_lane_0",
    "files": [
      "rtl/ed_ahb_slave.sv",
      "rtl/ed_bank.sv",
      "rtl/ed_bridge.sv",
      "rtl/ed_memory_clock_gate.sv",
      "rtl/ed_ram_256x64.sv",
      "rtl/ed_regfile_64x64.sv",
      "rtl/ed_regs.sv",
      "rtl/ed_ring.sv",
      "rtl/ed_stream.sv",
      "rtl/girona_ed.sv",
      "tb/ed_model_pkg.sv",
      "tb/girona_ed_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=choices",
      "+test=errors",
      "+test=clear",
      "+test=loss",
      "+test=host",
      "+test=ring",
      "+test=resets",
      "+test=corners",
      "+test=random +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ed_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/ed_lane.tcl", "sdc": ["constraints/ed_lane_func.sdc"]},
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "VHDL Implementation using Elliptic Curve Point Multiplication",
      "Field Algorithms for Elliptic Curves in Small Devices"
    ]
  }
}

First routed block (R3, R4)
===========================

Run R3 (commit 929e8ce) took the top from the lanes' routed views through the hand-built core_clk trunk, the
tree builder's tree for the top's own registers, routing, the routed ECO and GDS, in about 3.5 minutes at 8
threads. The router left no violation. Global routing kept 164 to 605 overflowing gcell edges, nearly all on
M6 above bank 3's memory column, where some 825 nets cross and M6 is the only horizontal layer left; the
detailed router still closed them. The whole sign-off of R3 failed these checks:

::

  FAIL  slack       setup/func/SS: -0.004936 ns, u_ring.time_count[7]$_SDFF_PP0_/QN to
                    u_ring.time_count[24]$_SDFF_PP0_/D; 1 of 21565 endpoints miss
  FAIL  ir          drop/VDD: 2.1879 % (at most 1.5), 15.3 mV at u_bank_0.u_interval_ram.u_macro
                    drop/VSS: 2.1446 % (at most 1.5), 15 mV at u_bank_0.u_interval_ram.u_macro
  FAIL  structure   7 unread inputs not listed: htrans[0], hwdata[26] to hwdata[31]
  FAIL  crossings   24 crossings with no entry: scan_in[*] to u_lane_*.scan_in
  FAIL  bench, coverage, mutants, gatesim   the ring run of the testbench revision then in the working tree
  FAIL  levels      the lane's own run had failed on the same testbench revision
  ERROR record      no row for girona_ed

Clocks, electrical, corners, placement, macros, grid, routing, LVS and DRC passed. The block draws
264 mW in the workload run. The unread inputs and the lanes' scan inputs are listed with their reasons
in signoff/girona_ed.toml, and the ring's fault is fixed (commit 1fc70e9).

The drop peaks on the register files' one current node at each memory's centre. Three grids were tried:
the memories on the core's straps alone (29 mV), their own M5 straps at 2.16 µm (17 mV), and M5 straps at
1.08 µm with vias up to M6 (15.3 mV, 2.19%). Every standard cell stays within 9.2 mV (1.31%).

The project's own checks on R3: the skew script passes at SS, FF and TT in all eight lane placements
(forwarded insertion 96.7 to 108.8 ps, spread 11.9 ps, data within 44 ps of its clock; core_clk 495 to
552 ps from the block pin, 292 ps to the lane pins, 245 ps within a lane, skew 57.0 ps in the top, 15.1 ps
in each lane and 57.0 ps across the block). Flat timing passes in shift mode (hold +27.2 ps at SS, +7.2
ps at FF) and misses setup in func mode at SS by 16.1 ps on 19 paths from stream_ready.

Run R4 (commit dca23f3, with the RTL of commit 1fc70e9) aims at 20 ps of setup slack in the routed ECO.
On R4 (run at commit 88b235e) the sign-off's placement, macros, grid, routing, constrained, sdc and slack
checks pass: setup +20.0 ps at SS, hold +7.4 ps. Its whole sign-off has not been run. Its own checks show
what the higher aim cost:
setup repair moved the top's clock tree, and the top's core_clk skew at SS rose to 93.7 ps (limit 60), while
flat timing in func mode at SS now misses by 6.0 ps on one path from stream_ready.

=============================== =============== ===============
Figure                          R3              R4
=============================== =============== ===============
Setup slack, func SS (sign-off) -4.9 ps         +20.0 ps
Hold slack (sign-off)           +10.2 ps        +7.4 ps
Static drop, worst rail         2.19%           not run
Top core_clk skew, SS (script)  57.0 ps         93.7 ps
Flat setup, func SS             -16.1 ps        -6.0 ps
Flat hold, shift SS / FF        +27.2 / +7.2 ps +23.0 / +10.0 ps
Router violations               0               0
=============================== =============== ===============

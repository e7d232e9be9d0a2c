First routed lane (R1, R2)
==========================

Run R1 (commit 24c5c53) took the lane from placement through the clock trees, routing, fill and GDS by
make, in about a minute at 8 threads. The router left no violation and global routing no overflow. The
whole sign-off of that layout failed four checks:

::

  FAIL  slack     hold/shift/SS: -0.042901 ns, u_fifo.write_gray[2]$_SDFFE_PP0P_/QN to
                  u_fifo.u_write_gray_sync.meta[2]$_SDFF_PP0_/D; 5 of 15313 endpoints miss
  FAIL  clocks    port_skew/func/SS/fwd_clk: 0.064846 ns (at most 0.060235),
                  u_capture.data[61]$_DFF_P_/CLK at 0.08659, mean 0.1514; 8 of 130 port registers over
  FAIL  mutants   22 of 30 caught (at least 26)
  ERROR record    runs/signoff.csv has no row for ed_lane

The hold misses are in shift mode. There every tree runs on scan_clk, so the synchronizer paths from the
forwarded domain into the core domain become paths of one clock, launched from the forwarded tree (about
180 ps at SS) and captured on the core tree (about 225 ps). The flow had timed only the functional mode,
where these paths are bounded crossings with no hold check. From the clock tree on, the flow now reads
both modes into scenes at SS and FF, so that hold repair sees them.

The port skew miss comes from the forwarded clock's two parts. The capture flops are the clock's port
registers and sit at about 90 ps behind their single BUFx24, while the 1,043 FIFO sinks on a
three-level tree set the clock's mean arrival near 150 ps. The FIFO side now has a two-level tree of its
own after the scan clock mux: an SLVT BUFx24 root and an SLVT BUFx16f for each of eight columns of sinks.

Run R2 (commit b114f30) is the same flow with both changes. Sign-off's clocks and slack checks pass on
it. Mutants wait for the testbench's new runs, and the record for a whole passing run.

=============================== =============== ===============
Figure (sign-off)               R1              R2
=============================== =============== ===============
Setup slack, func SS            +24.4 ps        +17.1 ps
Hold slack, worst mode, corner  -42.9 ps        +9.5 ps
fwd_clk port skew               64.8 ps         37.7 ps
fwd_clk mean arrival, SS        151.4 ps        127.5 ps
core_clk mean arrival, SS       196.9 ps        213.0 ps
Clock skew (figure)             172.8 ps        44.7 ps
Clock slew (TT)                 57.2 ps         57.5 ps
Static drop, worst rail         0.42%           not run
Power, workload                 10.24 mW        not run
=============================== =============== ===============

R2's capture clock arrives at the 129 capture flops between 94 and 106 ps at SS, read with the flow's
own extraction and again with the sign-off's.

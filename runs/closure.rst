Closing both levels (R5)
========================

Run R5 is the flow of commit 246a777 at 8 threads: the lane's layout comes from the flow as it stood at commit
c06f9fb, which the later commit leaves unchanged, and the block's from commit 246a777. The steps from layout R4
to R5 each answer a finding on a run, in this order.

Routed ECO
----------

On R4 the routed ECO asked setup repair for 20 ps on two endpoints, and the repair resized 8,219 cells of the
block (6,066 of them to another Vt), took out 962 buffers and moved the top's clock tree. The skew script then
read the top's core_clk skew at 93.7 ps (limit 60). Two trials, each from the same netlists:

- The tree built with no skew on purpose (the builder's skew limit at 0, under which repair keeps the tree):
  89.8 ps, with the routed setup slack down to +1.1 ps. Dropped.
- Setup repair in the ECO kept to the failing paths' cells, with no cell moves and no clock tree changes
  (commit fef8ab6): 50.6 ps, the block's routed setup slack +67.9 ps, the lane's +22.0 ps (was +12.9 ps, since
  the lane's own ECO no longer gives slack back for area). Kept.

Lane
----

- The lane's power and drop checks refused a workload that runs the scan_clk pin at 0.74 ns while the
  functional constraints time no scan clock. Since DR-20 that pin carries the muxed core clock in the block, so
  the functional constraints now declare it at the core period; test_mode's case analysis keeps it from every
  register (commit 6dc37d1). On the routed lane the power check gave 10.16 mW and the drop check 0.43%, and the
  constraint checks passed unchanged.
- The first whole sign-off of this layout failed one item, electrical port_buffers: fwd_rst_n met logic with no
  buffer. buffer_ports leaves reset inputs out, and setup repair had taken out the buffer that stood on the
  port. The placement stage now keeps a buffer on every reset input (commit c06f9fb).

The lane's whole sign-off on R5 then printed SIGNOFF PASS ed_lane (26 checks passed; its figures are the rows
of ``signoff.csv``):

::

  PASS  slack        39 of 39 items passed
                     setup/func/SS 0.022865 ns; hold/func/FF 0.010318 ns; hold/shift/FF 0.010318 ns
  PASS  clocks       port_skew/func/SS/core_clk 4.3 ps (at most 37.0); port_skew/func/SS/fwd_clk 33.4 ps
                     (at most 60.2); clock slew 57.7 ps, skew 40.9 ps, latency 238 ps
  PASS  power        10.17 mW on the run test=workload, mode func, corner TT
  PASS  ir           drop/VDD 0.41643 % (at most 1.5); drop/VSS 0.40629 %
  PASS  routing, drc, lvs   0 violations, 0 opens; ran 258 rules
  PASS  coverage     lines 97.603 %, branches 96.711 %
  PASS  mutants      27 of 30, 18 of 20 in control logic
  SIGNOFF PASS ed_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Block
-----

- With the lane of commit c06f9fb the block's detailed route left one marker after its last clean-up: a rect-only
  shape where the trunk's 0.12 µm M5 wire met the taper into lane 2's core_clk pin. A fresh route of that net
  put it back. With the trunk's wide wires on M6 and M7 only (commit f333f74), and in a second trial with no
  wide wires on the four nets into the lanes, the block routed with no marker; the first was kept (setup
  +28.7 ps and hold +10.6 ps after the ECO, against +23.1 ps and +10.1 ps).
- Flat timing read a 2.4 ps hold miss on stream_data outputs in shift mode at FF. Port budgets count from the
  mean clock arrival of the registers that a level's sign-off sees, which at the top leaves the lanes' registers
  out; flat timing had read the constraints afresh on the flat design, where the lanes' later registers move
  the tester's edge for the top's ports by about 100 ps. The finish stage now writes each mode's constraints as
  resolved on the block's layout, and flat timing reads them (commit 5c2bd85). All four runs pass.
- The top's core_clk skew read 66.1 ps on the layout of commit c06f9fb: the late registers hung on a BUFx4 that
  drove 22 fF over 32 µm (76 ps, 79 ps slew). Without BUFx4 among the top's clock buffers (commit 246a777) the
  tree builder's own skew fell from 39.9 to 26.5 ps; a tree of BUFx8 and BUFx12f alone read 76.5 ps and was
  dropped.

The block's whole sign-off on R5 (first run) passed 27 checks, left ir open under its pending rows, and failed
levels and record only on two pending rows that no longer failed (the lane's run now passes, and the record now
has the block's rows), which ``signoff/pending`` then dropped:

::

  PASS  slack        45 of 45 items passed; setup_slack 0.065675 ns, hold_slack 0.010671 ns
  PASS  clocks, electrical, sdc, constrained, exceptions, corners, parasitics
  PASS  power        264.88 mW; each ed_lane counts with the 10.17 mW of its own run
  OPEN  ir           drop/VDD: 2.1879 % (at most 1.5), 15.3 mV at u_bank_0.u_interval_ram.u_macro (18.436, 156.432)
                     drop/VSS: 2.1446 % (at most 1.5), 15 mV at u_bank_0.u_interval_ram.u_macro (18.436, 156.432)
  PASS  placement, macros, grid, routing, lvs, drc (the deck on 299 of 1,491 windows)
  PASS  bench, gatesim, coverage, mutants, equiv, rtl, structure, crossings, size, design, lock
  FAIL  levels       pending/*: nothing fails under the pending row girona_ed:levels: remove the row
  FAIL  record       pending/*: nothing fails under the pending row girona_ed:record: remove the row
  SIGNOFF FAIL girona_ed (not signed off): 27 passed; failed: levels, record; open: ir

Run again whole with those rows gone, on the same layout, the block's sign-off passed levels (the lane's run
says PASS on the same GDS and RTL) and wrote the block's rows to ``signoff.csv``, with the same figures:

::

  PASS  levels       1 of 1 items passed
  OPEN  ir           0 of 2 items passed
  SIGNOFF OPEN girona_ed (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The drop is the same as on R3 to the last digit: it sits on the register file's one current node, and the tap
cells beside that memory read 4.6 mV. Each register file's VDD pins are M4 stripes 0.096 µm wide at a 1.536 µm
pitch, which the top's M5 straps cross every 1.08 µm; the current reaches the node along those stripes.

The project's own checks on R5: the skew script passes at SS, FF and TT in all eight lane placements
(forwarded insertion 101.3 to 108.5 ps, spread 7.1 ps, data within 44.9 ps of its clock; core_clk 524.2 to
583.6 ps from the block pin, 296 to 311 ps to the lane pins, 243 to 246 ps within a lane; skew 49.5 ps in the
top, 14.6 ps in each lane, 59.4 ps across the block; the memories' clock pins 64.0 ps ahead of the top's
registers on average). Flat timing passes in both modes at SS and FF (func setup +18.5 ps at SS, hold
+10.4 ps at FF in both modes). The SLVT share is 10.9% in the lane and 6.4% at the top.

=============================== =============== =============== ===============
Figure                          R3              R4              R5
=============================== =============== =============== ===============
Block setup, func SS            -4.9 ps         +20.0 ps        +65.7 ps
Block hold                      +10.2 ps        +7.4 ps         +10.7 ps
Static drop, worst rail         2.19%           not run         2.19%
Top core_clk skew, SS (script)  57.0 ps         93.7 ps         49.5 ps
Flat setup, func SS             -16.1 ps        -6.0 ps         +18.5 ps
Flat hold, shift FF             +7.2 ps         +10.0 ps        +10.4 ps
Router violations               0               0               0
Global route overflow (edges)   164 to 605      164+            125
=============================== =============== =============== ===============

Outline, drop, routing and shift views (R6 to R11)
==================================================

Runs R6 to R11 take both levels to the outline that the specification's utilization gives, with the static-drop
budget split 1.0% to the lane and 2.0% to the top. Each run is the flow at 8 threads (R9's block at 4); the
steps between them each answer a finding on a run, in this order. Trials ran the block's stages from a copy of
the same inputs and stop at global route unless the text says otherwise.

Lane outline (R6)
-----------------

The floorplan had sized the lane's core from the synthesized area with a 10% allowance for the tree and
repair, which left R5's routed lane at 64.1% of its core. It now takes the placed growth that R5 measured,
7.1% over the synthesized area with scan flops (4,901.7 µm² over 4,576.8 µm²), and sizes the core for 66%
(commit 6001768). The lane became 75.168 x 101.520 µm (7,631.1 µm², from 7,838.2 µm²) and the block
702.432 x 200.880 µm (141,104 µm², from 142,561 µm²), both within their goals. The floorplan check now fails
outside 66% +/- 0.5 on the routed lane: it rejected R5's 64.11% and passed R6 and R7 (66.04% and 66.05%).

Global routing
--------------

R5 left 125 overflowing gcell edges at the block's global route, 99 of them around bank 3. The congestion
report's nets were the register file's reads and the ring's logic: a third of the ring's logic sat west of
its west memory column, with its nets to the memories' pins through that column's 2.16 µm gap, and every net
between the lanes' north pins and the top's logic crossed the bank columns on M6 or in the 2.16 µm gap
above the lanes. Trials on the R6 lane:

====================================================================== ================= =================
Trial                                                                  First route       After repair
====================================================================== ================= =================
R5 floorplan                                                           125               120
Bank memories 8.64 µm above the lanes, ring columns against the        15                9
north edge
And the ring's logic fenced between its columns                        global route      stopped
                                                                       refused: 4,080
                                                                       nets across the
                                                                       fence
Ring memories in two facing pairs against the north edge (no fence)    2                 1
And 4.32 µm between a bank's two memories                              0                 0
Same floorplan, the R6 lane's final views                              2                 2
Bank channel 10.8 µm                                                   1                 3
M6 and M7 keeping back 0.15 of their capacity, not 0.25 (R6)           0                 0
====================================================================== ================= =================

The lane kept one M6 edge over at 0.25 (also with every congestion round the router allows), and none with
0.15 on M6 (R6 on). With the R7 lane's views the block came back with one edge over a bank memory, where M6
is the only layer that runs east and west. Trials on R7: the bank columns against the north edge left two
edges, and a placement density of 0.50 two; M6 and M7 at 0.10 left none (R8, commit b00f103). On R9, with the
lane's new pin order, the block's first route has no overflowing edge and the incremental route after repair
one, at the lanes' north edge over lane 6 (capacity 15, use 16); a trial with the trunk's branch 1.08 µm higher
left the same one edge. The detailed router left no marker on any of these layouts.

Static drop
-----------

The drop check's current file on R5 showed the register file's 9.4 mW reaching its M4 pin stripes from the
core's M7 straps at x = 14.14 and 24.94 µm along the 0.288 µm M6 straps: 1.4 to 2.1 mA over up to 5 µm, about
6 mV of the 10.7 mV between the taps beside the memory and its node. The memories' own grid now carries M7
straps every 2.7 µm over each memory, tied to M6 and M8 (commit 89a3a93). On R6 the block's drop check, with
the lanes' power left out (their sign-off was being rerun), read 1.92% on VDD and 1.85% on VSS, both at
u_bank_0's register files. The two pending rows went (commit 59e8484). With the lanes' power in, the whole
sign-off of R9 reads 1.93% on VDD and 1.85% on VSS, 0.07 point under the top's share. The lane reads 0.40%
and 0.54% on R9 against its 1.0%.

Routed timing on unloaded wires (R7)
------------------------------------

On R6 the block's ECO stage read hold +8.5 ps, where the sign-off found shift-mode hold 18.0 ps short on 43
endpoints at FF. The routed stages extracted the wires but timed without them: the place-and-route tool hands
an extraction to the timer only through a SPEF file unless told otherwise. They now time on the extraction
(commits 3536e44 and d008b96). On R7 the lane's ECO and final reports agree (+26.6 ps setup, +12.4 ps hold),
and the lane's whole sign-off passed (setup +31.3 ps, hold +12.3 ps).

Shift-mode hold into the lanes (R8, R9)
---------------------------------------

R8's block, with the lane's shift views in its sign-off, still missed shift-mode hold at FF_shift by 4.9 ps on
three endpoints, from the register file into lane configuration pins:

::

  FAIL  slack  hold/shift/FF_shift: -0.004931 ns (at least 0), u_regs.cfg_lock_threshold[64]$_SDFFE_PP0P_/QN
               to u_lane_4/cfg_lock_threshold[0]; 3 of 30864 endpoints miss, by 0.0101 ns in all

The capture clock reached the lane's scan_clk pin on its west edge through 90 µm of wire from the trunk, with a
173 ps slew and 57.7 ps of wire delay in the sign-off's extraction against 72 ps and 21.7 ps in the layout's
own. A shift-only hold repair with the lanes linked to their shift views saw the path at +44 ps and found no
hold violation. Moving scan_clk beside core_clk at the centre of the lane's north edge (commit 8872ec5, DR-22) put
both on the trunk's short tap, and R9's block passed the slack check in both modes at every corner.

The top's core_clk skew read 69.4 ps on R8 at SS (limit 60). A trial with the clock trees on M5 to M7 read
60.9 ps on the R9 lane's views; the routed clock-tree repair took its one round back (a hold miss of 2 ps)
and left 19 M6 spacing markers. R9, with the trees as they were, reads 44.1 ps.

The R9 lane fills 66.51% of its core, 0.01 point over the band: the routed ECO padded 328 endpoints that met
hold by less than the margin with 232 hold buffers (35 µm²), where R7's had padded fewer. At the 7,650 µm²
goal the lane's core cannot take another row (7,651.4 µm²), so a placed area over 4,948.5 µm² fails one of
the two. This stays open.

Lane sign-off (R9)
------------------

::

  PASS  slack        setup/func/SS 0.026465 ns; hold/func/FF 0.010585 ns
  PASS  clocks       port_skew/func/SS/core_clk 2.3 ps (at most 37.0); fwd_clk 36.7 ps (at most 60.2);
                     slew/func/TT 58.753 ps (at most 60)
  PASS  ir           drop/VDD 0.39929 % (at most 1); drop/VSS 0.53871 %
  PASS  goals        die_area_um2 7631.1 (at most 7650)
  PASS  mutants      27 of 30, 18 of 20 in control logic
  SIGNOFF PASS ed_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The clock slew at TT is 1.2 ps under its limit.

Block sign-off (R9)
-------------------

With the lane's run above saying PASS on the same GDS and RTL, the block's whole sign-off on R9, with an empty
pending list, passed every check and wrote both levels' rows to ``signoff.csv``:

::

  PASS  slack        37 of 37 items passed; setup/func/SS 0.050253 ns; hold 0.011587 ns, shift mode timed
                     through the lanes' shift views at SS_shift and FF_shift
  PASS  clocks       port_skew/func/SS/core_clk 6.0 ps (at most 37.0); slew/func/TT 30.7 ps (at most 60)
  PASS  power        266.04 mW; each ed_lane counts with the 10.38 mW of its own run
  PASS  ir           drop/VDD 1.9259 % (at most 2), 13.5 mV at u_bank_0.u_transition_ram.u_macro;
                     drop/VSS 1.8496 %, 12.9 mV at u_bank_3.u_transition_ram.u_macro
  PASS  goals        die_area_um2 141104.5 (at most 141400); bench_lane_symbols_per_cycle 48 (at least 48)
  PASS  levels       ed_lane: build/signoff/ed_lane/report.json says PASS
  PASS  routing, drc (258 rules), lvs, placement, macros, grid, electrical, corners, parasitics
  PASS  mutants      30 of 30, 19 of 20 in control logic; coverage lines 98.6 %, branches 98.1 %
  SIGNOFF PASS girona_ed: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================== =============== =============== ===============
Figure                          R5              R6              R9
=============================== =============== =============== ===============
Lane die area                   7,838.2 µm²     7,631.1 µm²     7,631.1 µm²
Lane utilization                64.11%          66.04%          66.51%
Block die area                  142,561 µm²     141,104 µm²     141,104 µm²
Block setup, func SS            +65.7 ps        +48.0 ps        +50.3 ps
Block hold                      +10.7 ps        -18.0 ps        +11.6 ps
Static drop, top, worst rail    2.19%           1.92% (*)       1.93%
Global route overflow (edges)   125             0               0 (1 after
                                                                repair)
Top core_clk skew, SS (script)  49.5 ps         not run         44.1 ps
=============================== =============== =============== ===============

(*) without the lanes' power, whose own run was not in place.

Lane outline again (R10)
------------------------

With 0.27 µm between the lane's core and its north and south edges, and the core taking the 374 rows that the
7,650 µm² goal leaves room for (commit ea53e17), the routed lane filled 65.73% of its 7,481.4 µm² core, with
the same 75.168 x 101.520 µm outline. Both levels reached global route with no overflowing edge, also after
repair, and the project's own checks all passed on R10 (the skew script at SS, FF and TT, flat timing in both
modes at SS and FF, the floorplan check of both levels, SLVT share, four-state reset, scan flush, equivalence).
The lane's whole sign-off failed one check:

::

  FAIL  clocks       slew/func/TT: 64.525 ps (at most 60), u_fwd_reset_sync.stages[1]$_DFF_PN0_/CLK; 3 of 5092
                     pins over (the same in shift mode)
  SIGNOFF FAIL ed_lane (not signed off): 26 passed; failed: clocks

R9 read 58.8 ps there. With no room left in the session for another pair of whole sign-offs, commit cedbd67
takes the flow back to R9's floorplan. R10 shows that the utilization miss has a floorplan fix; the clock slew
at the forwarded clock's reset synchronizer is what that fix needs next. A probe on R10's floorplan with the
tree builder's sink-slew aim at 50 ps read the same 64.525 ps in the sign-off's clocks check: the three flops
hang on the hand-built forwarded-clock column net fwd_column_clock_2 (132 pins, one BUFx16f), which the tree
builder does not touch, so the fix belongs in the lane's hand-built forwarded tree.

Forwarded-clock strays and the final outline (R11)
--------------------------------------------------

The flow of R11 (commit 0029d6d) takes R10's floorplan back and hangs the forwarded tree's stray sinks on a
driver of their own. On R10 the placer had put the forwarded domain's reset synchronizer 45 µm above the
storage, so its two flops widened one column net of 132 pins (one BUFx16f at the column's centre of gravity)
from about 17 µm to 51 µm in height. Sinks more than 20 µm from the median row of the forwarded tree's sinks
now get a BUFx4 of their own at their centre; on R11 these are exactly the two synchronizer flops. The lane's
clocks check, run alone on R11, passed all 13 items.

Both levels were then rebuilt and signed off whole on R11, each with ``--record``. The lane:

::

  PASS  slack        setup/func/SS 0.030557 ns; hold 0.010615 ns
  PASS  clocks       13 of 13 items passed
  PASS  goals        die_area_um2 7631.1 (at most 7650)
  PASS  mutants      survivors 1, 5, 8 (all) and 101, 104 (control)
  SIGNOFF PASS ed_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The block, with the lane's run above saying PASS on the same GDS and RTL:

::

  PASS  slack        37 of 37 items passed; setup/func/SS 0.080088 ns; hold 0.011436 ns
  PASS  clocks       11 of 11 items passed
  PASS  power        264.43 mW; each ed_lane counts with the 10.18 mW of its own run
  PASS  ir           VDD 1.93 %, 13.5 mV; VSS 1.85 %, 12.9 mV (at most 2)
  PASS  goals        die_area_um2 141104.5 (at most 141400); bench_lane_symbols_per_cycle 48
  PASS  levels       ed_lane: build/signoff/ed_lane/report.json says PASS
  PASS  routing, drc, lvs, placement, macros, grid, electrical, corners, parasitics, crossings
  PASS  mutants      30 of 30, 19 of 20 in control logic; coverage lines 98.6 %, branches 98.1 %
  SIGNOFF PASS girona_ed: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks all pass on R11: the floorplan check of both levels, the SLVT share (lane 8.1%, top
2.5%), the four-state reset simulation of both levels' RTL and netlists, the scan flush through all 30 chains
of the block and the lane's three, the skew script at SS, FF and TT in all eight lane placements, flat timing
in both modes at SS and FF, equivalence, and the port insertion at each corner; each rejected its bad case.

=============================== =============== =============== ===============
Figure                          R9              R10             R11
=============================== =============== =============== ===============
Lane utilization                66.51%          65.73%          65.85%
Lane setup, func SS             +26.5 ps        +31.0 ps        +30.6 ps
Lane hold                       +10.6 ps        +11.4 ps        +10.6 ps
Lane clock slew, TT             58.8 ps         64.5 ps         passed
Block setup, func SS            +50.3 ps        not run         +80.1 ps
Block hold                      +11.6 ps        not run         +11.4 ps
Static drop, top, worst rail    1.93%           not run         1.93%
Block power, workload           266.0 mW        not run         264.4 mW
Global route overflow (edges)   lane 0, block   lane 0, block   lane 1, block
                                0 (1 after      0 (0)           0 (1 after
                                repair)                         repair)
=============================== =============== =============== ===============

The lane's floorplan check reads 65.85% (4,926.8 µm² of cells and taps over the 7,481.4 µm² core). Global
routing leaves one gcell edge of the lane over its adjusted capacity by one track at the first route, which the
router reports as having free tracks, and the detailed router closes it with no violation. The block's first
route ends with no overflow, and the incremental route after repair leaves one edge over by one track in the
channel above lane 6, as on R9.

Three trials on R11 (in a separate worktree, not committed) aimed at the flow's fidelity and the last
overflowing edges:

=================================================== ============================================ ============
Trial                                               Result                                       Kept
=================================================== ============================================ ============
Cut-layer resistance (the kit's via estimates) set  the routed lane's SPEF and database came out  no
on the technology's via layers before extraction    byte for byte equal to R11's, so the layout
                                                    tool's extraction does not read them
The whole die routed once more after repair         block 0 edges after repair, but its routed   no
                                                    setup fell from +76.6 ps to +30.2 ps in the
                                                    finish report (186 hold buffers in the ECO
                                                    against 53); the lane still 1 edge
Lane M2 keeps back 0.20 of its capacity in place    2 edges at the lane's first route, routed    no
of 0.25                                             setup +20.4 ps against +24.6 ps
=================================================== ============================================ ============

The global-route overflow is therefore left as R11 has it, listed as open.

The project's own checks on R9
------------------------------

The skew script passes at SS, FF and TT in all eight lane placements: forwarded insertion 98.1 to 109.0 ps,
spread 10.7 ps, data within 56.4 ps of its clock (limit 60); core_clk 460.7 to 529.5 ps from the block pin,
238.4 ps within a lane, skew 44.1 ps in the top, 12.8 ps in each lane and 68.8 ps across the block. Flat
timing passes in both modes at SS and FF (func setup +20.2 ps at SS, hold +10.6 ps at FF). SLVT is 17.9% of
the lane's cells and 3.7% of the top's. The four-state reset simulation, equivalence and the floorplan check
of the block pass; the lane's floorplan check fails on utilization (66.51%). The first scan flush of the block
stopped on a simulator build whose generated headers were cut short; run again it passed all 30 chains, and
the lane's three.

A fresh clone of commit 1f84658 (whose flow is R9's) rebuilt both levels from nothing in the CI trial below,
and its routed DEFs equal R9's byte for byte.

CI trial
--------

``.ci/run`` on a fresh clone of commit 1f84658 with an empty HOME ran the two benches and the flow side by side
and stopped after 18 minutes 39 seconds (exit 2): both levels' bench, coverage and mutant checks passed, both
levels built to GDS, and the floorplan check failed on the lane's 66.51%, so the early sign-off, the sign-off
gates and equivalence did not run in that trial.


CI trial (R11)
--------------

``.ci/run`` on a fresh clone of commit 59c79f8 (R11's flow) with an empty HOME passed with exit 0 after 46 minutes
54 seconds. The lane's bench, coverage and mutant checks took 717 s and the block's 1,220 s beside the flow, and
the floorplan check, the early sign-off, the sign-off gates and equivalence all passed. A first start of that
trial with the environment cleared (no FLOW_HOME, PDK_ROOT or tool paths) was stopped by hand within two
minutes, since CI runs with the machine's environment and only an empty HOME.

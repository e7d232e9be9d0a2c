Release 1.2 layout (R13)
========================

Run R13 is the block laid out anew from the RTL with the 36 memory clock gates (commit b808b62), by the flow of
commit 5b46ce0, with release 1.1's outline, pins, floorplan scripts and spare cells and release 1.0's lane. The
figures below are from the flow's logs of R13, the project's checks on it and the whole sign-off of both levels
on it (``signoff run`` of ed_lane, 9 min 15 s, and of girona_ed, 39 min 37 s, at 10 jobs), unless a row names
another source. Release 1.1's figures are those of its release run (Release 1.1 record) and of release 1.1's
block as make rebuilds it under ``build/release-1.1``.

Sign-off
--------

The lane's sign-off passed, with the lane's netlist, GDS and views unchanged (``make release-check``: release
1.0's views, the lane's among them, equal their hashes)::

   SIGNOFF PASS ed_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The block's sign-off passed every check but the record, whose figures the release moved (power 135.48 mW
against 264.58 recorded, setup slack 35.9 ps against 80.1, cell area 6,306.3 µm² against 6,173.1)::

   PASS  frozen       4 of 4 items passed
   PASS  slack        37 of 37 items passed
   PASS  clocks       11 of 11 items passed
   PASS  power        12 of 12 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   FAIL  record       13 of 16 items passed
   figures: synth_cells=30049 die_area_um2=1.411e+05 cell_area_um2=6306.3 power_mw=135.48
     setup_slack_ns=0.035919 hold_slack_ns=0.010136
   SIGNOFF FAIL girona_ed (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

``signoff run --only slack,power,placement,size,record --record`` then renewed those figures in
``runs/signoff.csv``. The ``[frozen]`` check compares the ports, pins, pin order and outline with release 1.1's
finished block and passed. The power goal (at most 150 mW) and both die-area goals are met.

Power
-----

The block's power in the workload run at TT, split by the sign-off's per-instance power file
(``scripts/power_split.py``); the lanes count with their own run's figure and each memory with the 2 mW of the
drop assumption, which the per-instance file leaves out:

============================================ =============== ===============
Part                                         Release 1.1     Release 1.2
============================================ =============== ===============
16 register files (fakeregfile_64x64)        118.4 mW        2.38 mW
4 ring memories (fakeram_256x64)             15.1 mW         0.64 mW
8 lanes, at the lane's own figure            83.0 mW         82.9 mW
The drop assumption, 2 mW a memory           40.0 mW         40.0 mW
The top's own cells and clock tree           9.7 mW          9.48 mW
36 memory clock gates                                        0.04 mW
Block (power_mw)                             266.1 mW        135.48 mW
============================================ =============== ===============

At full memory activity, an event on every lane in every cycle, every memory takes an edge on each clock pin in
every cycle. The memories' Liberty views charge 1.345 pJ at each rising and each falling edge of a clock pin, so
the 36 pins take 36 x 2 x 1.345 pJ x 1.35 GHz = 130.7 mW. In place of the 3.02 mW that the memories take in the
workload, that gives 135.48 - 3.02 + 130.7 = 263.2 mW, plus the memories' data and address pins: 2.8 mW in
release 1.1's workload (its 133.5 mW of memory power less the same 130.7 mW), and at most 27.1 mW if every
data, address and enable input toggled in every cycle (0.013 pJ an edge). The block then comes to about
266 mW, release 1.1's figure, and at most 290 mW; the lanes' own power at that event rate is not computed
here. The static drop of release 1.1, 1.93% at the register files with every memory clocked in every cycle on
the same grid and memory places, is the bound that the integration notes cite for that activity.

Memories
--------

Activity is the share of the workload's 12,759 core cycles in which the pin's enable is high
(``make memory-activity``, on the RTL); each pin took an edge in exactly those cycles. The lead is each pin's
clock arrival ahead of the earliest register that launches an input captured on it, late arrivals against
late (``make skew``). Setup at SS and hold at FF are the worst slack at the pin's gate's enable and at the
inputs that the pin captures (``make memory-timing``), in ps:

====================================== ======== ======= ======= ================ ================ =============== ===============
Memory clock pin                       Activity Lead SS Lead FF Setup SS, enable Setup SS, inputs Hold FF, enable Hold FF, inputs
====================================== ======== ======= ======= ================ ================ =============== ===============
u_bank_0.u_transition_ram.u_macro/rclk 0.15%    107.4   63.6    183.3            263.1            176.8           53.3
u_bank_0.u_transition_ram.u_macro/wclk 0.05%    107.9   64.2    168.6            290.4            198.0           51.7
u_bank_0.u_interval_ram.u_macro/rclk   0.15%    106.5   62.5    185.1            195.7            175.1           56.2
u_bank_0.u_interval_ram.u_macro/wclk   0.05%    107.0   63.1    171.7            312.2            194.4           51.3
u_bank_1.u_transition_ram.u_macro/rclk 0.60%    112.8   67.3    207.2            249.4            191.0           75.9
u_bank_1.u_transition_ram.u_macro/wclk 0.42%    118.2   69.7    155.5            226.3            211.5           54.4
u_bank_1.u_interval_ram.u_macro/rclk   0.60%    116.1   68.5    214.8            231.4            191.5           82.7
u_bank_1.u_interval_ram.u_macro/wclk   0.42%    116.6   69.0    157.8            262.7            209.2           54.2
u_bank_2.u_transition_ram.u_macro/rclk 0.16%    116.7   56.5    136.0            230.1            190.4           68.9
u_bank_2.u_transition_ram.u_macro/wclk 0.05%    118.4   56.7    183.3            284.9            179.2           51.9
u_bank_2.u_interval_ram.u_macro/rclk   0.16%    111.8   63.9    157.2            241.1            199.2           82.9
u_bank_2.u_interval_ram.u_macro/wclk   0.05%    113.6   64.1    205.1            303.6            188.7           57.9
u_bank_3.u_transition_ram.u_macro/rclk 0.16%    119.0   65.7    146.0            255.2            195.4           78.1
u_bank_3.u_transition_ram.u_macro/wclk 0.05%    122.8   69.8    177.3            307.9            208.5           58.4
u_bank_3.u_interval_ram.u_macro/rclk   0.16%    121.6   64.0    133.1            209.2            180.9           68.8
u_bank_3.u_interval_ram.u_macro/wclk   0.05%    125.3   67.4    158.6            241.1            190.5           44.1
u_bank_4.u_transition_ram.u_macro/rclk 0.17%    120.7   71.1    163.9            249.5            203.3           87.4
u_bank_4.u_transition_ram.u_macro/wclk 0.05%    121.1   71.5    209.3            294.3            194.9           58.8
u_bank_4.u_interval_ram.u_macro/rclk   0.17%    123.2   73.6    157.3            243.3            198.3           86.6
u_bank_4.u_interval_ram.u_macro/wclk   0.05%    119.4   69.3    212.1            302.6            192.4           57.3
u_bank_5.u_transition_ram.u_macro/rclk 0.59%    120.8   68.9    208.5            232.1            186.9           72.0
u_bank_5.u_transition_ram.u_macro/wclk 0.42%    121.8   69.5    210.5            287.1            185.3           57.2
u_bank_5.u_interval_ram.u_macro/rclk   0.59%    114.9   69.6    215.2            226.3            190.8           76.7
u_bank_5.u_interval_ram.u_macro/wclk   0.42%    115.7   69.7    217.7            285.9            188.6           50.5
u_bank_6.u_transition_ram.u_macro/rclk 0.67%    122.7   75.5    197.6            235.8            177.1           67.6
u_bank_6.u_transition_ram.u_macro/wclk 0.44%    126.7   74.6    162.5            282.3            208.6           62.8
u_bank_6.u_interval_ram.u_macro/rclk   0.67%    120.8   72.5    200.8            249.3            174.1           77.2
u_bank_6.u_interval_ram.u_macro/wclk   0.44%    124.9   73.2    165.0            287.2            206.3           58.4
u_bank_7.u_transition_ram.u_macro/rclk 0.20%    117.8   65.5    178.9            197.7            205.3           94.2
u_bank_7.u_transition_ram.u_macro/wclk 0.06%    115.5   61.2    166.7            204.8            220.2           43.3
u_bank_7.u_interval_ram.u_macro/rclk   0.20%    117.5   65.1    181.6            191.5            202.8           97.0
u_bank_7.u_interval_ram.u_macro/wclk   0.06%    112.0   59.1    168.8            200.2            218.2           45.1
u_ring.u_ram_0.u_macro/clk             0.83%    121.5   64.9    97.2             124.2            154.9           54.2
u_ring.u_ram_1.u_macro/clk             0.83%    122.3   66.5    97.6             115.5            167.1           80.3
u_ring.u_ram_2.u_macro/clk             0.83%    122.4   66.7    118.6            122.3            146.2           67.7
u_ring.u_ram_3.u_macro/clk             0.83%    116.9   67.1    117.3            130.7            171.9           82.1
====================================== ======== ======= ======= ================ ================ =============== ===============

Every pin leads by 106.5 to 126.7 ps at SS and 56.5 to 75.5 ps at FF (early against early: 90.6 to 108.7 ps at
SS). The limit is 40 ps at both corners, and the skew script rejects its bad case, bank 3's transition read
gate held at 100 ps. The gates' enables have at least 97.2 ps of setup at SS and 146.2 ps of hold at FF, and
the memories' inputs at least 115.5 ps and 43.3 ps. The clock slew at the memory clock pins is at most 33.4 ps
at SS and 16.8 ps at FF against the 60 ps limit (``make memory-timing``), and the sign-off's clock slew at TT is
at most 34.2 ps over all 9,294 clock pins. The sign-off's electrical check passed at every corner. Each gate
stands 2.6 to 3.7 µm from its pin (``build/girona_ed/reports/3_3_memory_clock_gates.rpt``).

Clock tree
----------

The skew script in all eight lane placements (``make skew``, flat, the lanes from their netlist), core_clk from
the block pin, in ps:

================= ================= ================= ================= =================
Corner            Top registers     Lane registers    Skew: top, lane   Across the block
================= ================= ================= ================= =================
SS (binding)      519.2 to 550.8    496.1 to 519.8    31.6, 15.7        54.7
TT                388.2 to 411.6    377.6 to 398.2    23.4, 10.8        34.0
FF                316.4 to 339.4    310.5 to 333.4    23.0, 11.5        28.9
================= ================= ================= ================= =================

Each lane's core_clk pin sits 279.7 to 287.6 ps from the block pin at SS, and its registers 231.8 to 232.3 ps
below it. The limits are 650 ps of insertion (380 ps within a lane), 60 ps of skew in a partition and 120 ps
across the block; release 1.1 had 527.8 ps, 49.2 ps in the top and 77.5 ps across the block. The forwarded
clocks are the lane's: insertion 97.8 to 108.5 ps and spread 10.5 ps at SS in every placement.

The tree builder put the top's registers later against the lanes than in release 1.1: at FF their latest
arrival now trails the lanes' latest by 6 ps, where in release 1.1 it led by 26 ps. Hold repair
followed that: the block holds 4,833 hold buffers, against 3,515 in release 1.1, by the register or pin that
each chain of them feeds:

=========================================== ============ ============
Fed by the hold buffers                      Release 1.1  Release 1.2
=========================================== ============ ============
Register block (u_regs), from the lanes      533          1,935
Banks                                        380          1,032
Ring                                         232          552
Register bridge                              221          199
Lane pins                                    481          57
Memory inputs                                57           0
Other registers, and inputs of gates         1,611        1,058
All                                          3,515        4,833
=========================================== ============ ============

Hold repair inserted 69 and 2,638 buffers in the tree stage, 6 and 1,844 at global route, 257 after detailed
routing and 25 in the routed repair stage (release 1.0's layout, which release 1.1 keeps: 27, 1,483, 5, 3,
1,669, 302 and 53).

Tapping the gates higher up the finished tree, one level at a time until each pin led its registers, was the
first attempt (not kept). It met the lead at placement, but the gates of the far banks took taps near the
centre, whose long wires slowed every register below them: the skew script then failed at SS on the top's
skew (95.8 ps), the skew across the block (142.6 ps), the insertion (650.4 ps) and three memories' leads
(15.1 to 23.2 ps), and the block held 9,512 hold buffers. A buffer of its own for each group of gates at the
tap kept the tree but left the far banks without lead. The tree builder's insertion delay at the memory pins
clocks each pin early through its gate as the tree is built.

Layout
------

============================================ ================================== ==================================
Figure                                       Release 1.1 (R12)                  Release 1.2 (R13)
============================================ ================================== ==================================
Setup at SS, hold (sign-off)                 +79.8 ps, +11.4 ps                 +35.9 ps, +10.1 ps
Global routing overflow                      first route 0, 1 edge after the    first route 0 (after 4 rounds),
                                             incremental route (R11's routes)   none after the incremental route
Static drop (sign-off ir, TT)                1.93%                              0.72% (VSS), 0.70% (VDD)
Synthesized cells, placed cell area          30,177; 6,173.1 µm²                30,049; 6,306.3 µm²
Die area                                     141,104.5 µm²                      141,104.5 µm²
Spare cells                                  130 in ten clusters                130 in ten clusters
Mutants (all, control)                       30 of 30, 19 of 20                 29 of 30, 20 of 20
Coverage (lines, branches)                   98.6%, 98.1%                       98.6%, 98.1%
============================================ ================================== ==================================

The global route's first pass ended with no overflowing edge after four rounds, and the incremental route
after repair wrote no congestion report, which it writes when an edge is left over. The detailed router left
no violation.

The block's mutant survivor is mutant 5, ``gate_enable`` of bank 3's interval write gate stuck at 1: the gate
is left open and that memory takes an edge in every cycle, which writes nothing, since the memory writes only
with its write enable high. It changes power and no output, so the bench cannot see it. ``make
memory-activity`` rejects gates left open (its bad case: 457,856 edges in cycles without an access) and would
reject this one; the sign-off's count does not read that check. The sign-off set aside release 1.1's survivor,
mutant 90 (a memory's idle pins), by its own rule.

The layout picture (``runs/girona_ed_routed.png``, ``make pictures``) marks the memory clock gates in magenta
and the spare cells in blue.

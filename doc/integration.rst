Integration notes
=================

Girona-ED is delivered to the chip as one hard block, ``girona_ed``, 702.432 x
200.880 µm. It holds eight placements of the ``ed_lane`` partition
and its 20 SRAM macros. The block is placed with its south edge towards the eight SerDes receivers, lane
0 at the west, and its north edge towards the chip fabric and the core PLL.
Its ports and registers are specified in the *Interface specification*, and
its structure and budgets in the *Design plan*.

Releases
--------

========= ============================= ======================================================
Release   Block layout                  Change
========= ============================= ======================================================
1.0       R11                           first release
1.1       R12, a functional patch on    GLOBAL_COMMAND register; 130 spare cells in ten
          R11 before fill               clusters; no port, pin or lane change
1.2       R13, laid out anew at         a clock gate in front of each of the 36 memory clock
          release 1.1's outline and     pins; no port, pin, register or lane change; new
          pins                          placement, clock tree and timing views
present   R14, laid out anew at         the lane's search and counters as the Interface
          release 1.1's outline and     specification gives them, in a lane laid out anew and
          pins, with a new lane         0.810 µm lower; no port or pin change; new placement,
                                        clock tree and timing views of both levels; the lane
                                        crossing bounds in the functional constraints
========= ============================= ======================================================

Release 1.1 keeps release 1.0's outline, pins, pin order, placement and clock
tree, and its lane partition byte for byte, so its floorplan, pin and timing
interfaces are those of release 1.0. Release 1.2 keeps release 1.1's outline,
pins and pin order, so its LEF abstract and pin order file serve the chip's
floorplan unchanged, and its lane partition is release 1.0's byte for byte.
Its placement and clock tree are new, so its timing views, parasitics and
port insertion (below) are its own and replace release 1.1's. The present
block (R14) keeps release 1.1's outline, pins and pin order too, but its lane
is laid out anew and is 0.810 µm lower, so both levels' LEF, timing views,
parasitics and port insertion are its own and replace release 1.2's. ``make
layout`` builds the present lane and block in ``build/ed_lane`` and
``build/girona_ed``, and ``make releases`` builds release 1.0's lane in
``build/release-1.0/ed_lane`` and the blocks of releases 1.0, 1.1 and 1.2 in
``build/release-1.0/girona_ed`` to ``build/release-1.2/girona_ed``, all
from a clean checkout; ``make release-check`` compares them with their
hashes.

Spare cells
~~~~~~~~~~~

Releases 1.1 and 1.2 have spare cells for metal-only changes, in ten clusters beside
the banks, the ring and the register block, outside the channels and the
keep-out. Each cluster holds 13 cells, named ``spare_CLUSTER_N``: two
INVx1, two BUFx2, two NAND2x1, two NOR2x1, one AOI21x1, one OAI22x1, one
XOR2x2 and one AO22x1 (a two-input multiplexer with a spare inverter), all of
RVT, and a TIELOx1 (``spare_CLUSTER_tie``) that holds every input of the
cluster low through the net ``spare_CLUSTER_low``. The outputs are unloaded.
There are no spare flip-flops. The clusters' places are given in the *Design
plan*, section Spare cells. A metal-only change takes a spare's inputs off
the tie net and its output onto the new load.

Deliverables
------------

Every view is rebuilt by make from a clean checkout, and ``make handoff``
gathers them in ``build/handoff``.

========== =========================== ====================================================
View       Levels                      Contents
========== =========================== ====================================================
GDS        ``girona_ed``, ``ed_lane``  the whole layout, the top with the lanes merged
DEF        ``girona_ed``, ``ed_lane``  the routed layout
LEF        ``girona_ed``, ``ed_lane``  abstract with outline, pins, obstructions and
                                       supply pins
Pin order  ``girona_ed``, ``ed_lane``  each pin's edge, layer and position, along each
                                       edge in order
Liberty    ``girona_ed``, ``ed_lane``  timing model, one file per corner (SS, TT, FF) and
                                       mode (func, shift), each written with that corner
                                       alone loaded, from that mode's constraints without
                                       set_driving_cell
Netlist    ``girona_ed``, ``ed_lane``  routed Verilog netlist, with the scan chains
                                       stitched
SPEF       ``girona_ed``, ``ed_lane``  parasitics extracted from the routed layout, one
                                       file for all three corners
SDC        ``girona_ed``, ``ed_lane``  constraints as resolved on the layout, one file per
                                       mode, with the port budgets counted from reference
                                       registers; the block's functional file ends with the
                                       bounds of the crossings inside its lanes
Corner SDC ``girona_ed``, ``ed_lane``  the resolved constraints with the port budgets
                                       counted from the clock pins, one file per mode and
                                       corner
========== =========================== ====================================================

The files are named after the level, mode and corner, for example
``girona_ed_func.sdc``, ``girona_ed_func_SS.sdc``, ``girona_ed_SS_func.lib``
and ``girona_ed_all_corners.spef``. The ASAP7 kit has extraction rules for a
single RC corner, so each level has one SPEF, which serves SS, TT and FF alike
and is named for all corners to say so. Between the timing corners only the
cells change, and the wires keep the kit's one set of values.

The resolved constraints count the AHB-Lite, event-stream and scan port
budgets from the clock arrival at a reference register inside the level
(``-reference_pin``), as the level's sign-off times them. The corner SDC
files count the same budgets from the clock pins instead. Each input delay
has that corner's insertion at the reference register added and each output
delay has it taken off, for -min and -max alike, and set_driving_cell names
that corner's library. A first comment line gives the corner and the
insertions. Port timing below gives the block's figures and how far the two
forms differ.

The lane's shift views time the block's shift mode in the block's sign-off;
its functional views time the functional mode there and both modes in the
flow. The block's own views are written the same way, the model writer leaves
out path exceptions with -through or -to, so a view may be tighter than the
level it models, and no level above has read the block's views yet.

The lane's views serve flat timing of the whole block, in which each of the
eight placements reads the same lane netlist and parasitics. Figures that
rest on the macros' typical-only Liberty view are estimates.

====== ======= ============ =============================================
Corner Supply  Temperature  Use
====== ======= ============ =============================================
SS     0.63 V  100 C        setup, with 5% OCV
TT     0.70 V  25 C         power and static IR drop
FF     0.77 V  0 C          hold
====== ======= ============ =============================================

Block pins
----------

The signal pins are on M5 along the south and north edges and on M4 along the
west edge, and the east edge has none. Positions are those of the pin order
file of layout R11, measured from the block's south-west corner.

===== ======================================================================= ====== =====================
Edge  Pins, from west to east or from south to north                          Count  x or y (µm)
===== ======================================================================= ====== =====================
South for each lane N from 0 to 7, under lane N's own receive pins:           1,048  16.236 to 686.172,
      rx_data_N[0] to rx_data_N[63], fwd_rst_n_N, fwd_clk_N, rx_valid_N,             lane N's group from
      rx_data_N[64] to rx_data_N[127]                                                16.236 + 85.536N
North hclk, hresetn, hsel, haddr[15:0], htrans[1:0], hwrite, hsize[2:0],       160    19.980 to 139.980
      hwdata[31:0], hready, hrdata[31:0], hreadyout, hresp
North stream_valid, stream_ready, stream_data[63:0]                                   318.204 to 384.204
North core_rst_n and core_clk, just west of the keep-out                              636.444 and 638.412
West  scan_clk, scan_en, test_mode, scan_in[0] to scan_in[29], scan_out[0]     63     10.476 to 103.980
      to scan_out[29]
===== ======================================================================= ====== =====================

Lane abstract
-------------

``ed_lane`` is 75.168 x 100.710 µm and is placed eight times in orientation R0, lane
``N`` with its south-west corner at x = 14.256 + 85.536N µm, y = 6.480 µm. It routes on M1 to M6, so the top and the chip may pass
over it on M7 and above. Its supply pins are on M6 and its signal
pins on M4 and M5. The LEF gives every pin's position, and the order along
each edge is as follows.

===== ====================================================================== =====
Edge  Pins, from west to east or from south to north                         Count
===== ====================================================================== =====
South rx_data[0] to rx_data[63], fwd_rst_n, fwd_clk, rx_valid, rx_data[64]    131
      to rx_data[127]
North the event outputs (``event_*``) and cmd_bubble under the bank logic,    137
      the configuration inputs (``cfg_*``) and core_rst_n, core_clk at the
      centre and scan_clk beside it, then the other command inputs
      (``cmd_*``) and the status outputs (``status_*``)
West  scan_en, test_mode, scan_in[2:0]                                        5
East  scan_out[2:0]                                                           3
===== ====================================================================== =====

Every lane input goes into a flip-flop and every lane output comes from one,
so every arc of the lane's Liberty model starts at one of its clock pins. The block's receive port
``rx_data_N[k]`` stands directly under lane ``N``'s pin ``rx_data[k]``, and so
do the other receive ports.

Clocks
------

=========== ========================================= ============ ===========================
Clock pin   Place                                     Frequency    Source
=========== ========================================= ============ ===========================
core_clk    north edge, just west of the keep-out     1.35 GHz     core PLL in the keep-out
fwd_clk_N   south edge, among lane N's receive ports  830.08 MHz   SerDes receiver of lane N
hclk        north edge, with the AHB-Lite ports       400 MHz      chip fabric
scan_clk    west edge, with the test ports            100 MHz      test pin, shift only
=========== ========================================= ============ ===========================

All clocks are asynchronous to each other, and so are the eight forwarded
clocks (N = 0 to 7). The hand-off constraints bound every crossing inside
the block by a maximum delay with no hold check, and declare no clock
groups. The crossings inside each lane, between fwd_clk_N and core_clk in
both directions (the FIFO's pointer and overflow synchronizers and its
storage read), are bounded in the last section of the block's functional
constraints, ``girona_ed_func.sdc`` and ``girona_ed_func_SS.sdc``, ``_TT``
and ``_FF``: 32 lines, one core cycle without clock latency and no hold
check, as the lane's own constraints bound them. The block's own timing sees
each lane as its timing view, which holds none of these paths, so only
timing of the block flat with its lanes reads them. Chip constraints that
time the block flat must keep all these bounds, and so must not declare
groups that cover the block's clocks. Inside the block
core_clk has at most 650 ps of insertion and 120 ps of skew at SS.

Port timing
-----------

================== ======================================= ========== ======================= ===================
Interface          Ports                                   Clock      Outside the block       Referred to
================== ======================================= ========== ======================= ===================
Receive, lane N    rx_data_N, rx_valid_N                   fwd_clk_N  change 150 ps to 480 ps clock pin
                                                                      after the rising edge
AHB-Lite           hsel, haddr, htrans, hwrite, hsize,     hclk       1,250 ps in and out     port registers
                   hwdata, hready, hrdata, hreadyout,
                   hresp
Event stream       stream_data, stream_valid, stream_ready core_clk   300 ps in and out       port registers
================== ======================================= ========== ======================= ===================

The receive ports are timed at the pins. Each lane captures its data on the
rising edge of fwd_clk_N that follows the change, and its own capture tree
keeps the forwarded clock and the data matched from the pins on. The chip
must therefore deliver each lane's data within the stated window of its
forwarded clock at the block pins.

The AHB-Lite and event-stream delays are referred to the clock phase of the
block's port registers, not to the clock pin. Inside the block this leaves
1,175 ps for AHB-Lite and 418.5 ps for the event stream in each direction,
whatever the insertion. The chip must clock the peer registers of these
ports, the fabric's AHB-Lite master and the stream's sink, at the phase of
the block's port registers, which arrives later than the clock pin by the
insertion in the table below. A peer clocked at the pin's phase loses that
insertion from its budget and fails.

The constraints name one reference register per clock, the one nearest the
mean arrival of that clock at the top's registers, and take its insertion
midway between the early and the late arrival. The tables give that
insertion on the present layout R14, on layout R13 (release 1.2) and on
layout R12 (release 1.1), with the least, mean and greatest insertion over the port
registers, which are the registers directly behind the input ports and
directly ahead of the output ports. On R14 the reference registers are
``u_ring.queue_tail[1][27]$_DFFE_PP_`` for core_clk and
``u_bridge.request_write_data[2]$_DFFE_PP_`` for hclk. On R13 they are
``u_bank_5.bin_valid[1][45]$_SDFFE_PP0P_`` for core_clk and
``u_bridge.request_write_data[12]$_DFFE_PP_`` for hclk; on R12
``u_ring.last_lane[2]$_SDFFE_PP0P_`` for core_clk (``u_stream.stream_data[62]$_DFFE_PP_``
on release 1.0's layout R11, where the figures differ by less than 3 ps) and
``u_bridge.request_address[11]$_DFFE_PP_`` for hclk. The figures are
reported by ``scripts/port_insertion.tcl`` (``make port-insertion``), with one
corner loaded in each session.

Present block (R14):

====== ======== ========= ========= ======= ======= =======
Corner Clock    Port      Reference Min     Mean    Max
                registers register  (ps)    (ps)    (ps)
                          (ps)
====== ======== ========= ========= ======= ======= =======
SS     core_clk 130       509.4     506.5   511.2   513.3
SS     hclk     79        116.1     115.2   116.2   116.8
TT     core_clk 130       382.4     379.7   384.1   387.2
TT     hclk     79        85.4      84.7    85.5    86.0
FF     core_clk 130       313.5     310.2   314.4   318.0
FF     hclk     79        68.4      67.8    68.4    68.9
====== ======== ========= ========= ======= ======= =======

Release 1.2 (R13):

====== ======== ========= ========= ======= ======= =======
Corner Clock    Port      Reference Min     Mean    Max
                registers register  (ps)    (ps)    (ps)
                          (ps)
====== ======== ========= ========= ======= ======= =======
SS     core_clk 130       497.6     493.7   500.0   502.8
SS     hclk     79        116.0     115.3   116.1   117.3
TT     core_clk 130       373.4     370.7   375.7   378.2
TT     hclk     79        85.0      84.3    85.2    86.2
FF     core_clk 130       305.8     302.4   306.8   309.2
FF     hclk     79        67.9      67.2    68.1    69.0
====== ======== ========= ========= ======= ======= =======

Release 1.1 (R12):

====== ======== ========= ========= ======= ======= =======
Corner Clock    Port      Reference Min     Mean    Max
                registers register  (ps)    (ps)    (ps)
                          (ps)
====== ======== ========= ========= ======= ======= =======
SS     core_clk 130       441.3     425.2   441.6   443.8
SS     hclk     79        110.7     109.3   110.6   111.5
TT     core_clk 130       330.8     318.8   330.2   332.3
TT     hclk     79        81.8      81.0    81.8    82.6
FF     core_clk 130       270.6     259.7   268.7   270.6
FF     hclk     79        65.6      64.9    65.7    66.4
====== ======== ========= ========= ======= ======= =======

The corner SDC files carry these insertions. Because one figure serves both
the early and the late paths, a port's slack against them differs from its
slack against the resolved constraints by up to half the reference register's
spread between early and late arrival. On R14 that is 38.5 ps for core_clk and
9.7 ps for hclk at SS, 27.9 ps and 6.9 ps at TT, and 22.2 ps and 5.4 ps at FF
(on R13 39.3 ps and 10.1 ps at SS, 28.4 ps and 7.1 ps at TT, and 22.6 ps and
5.4 ps at FF; on R12 30.7 ps and 9.9 ps at SS, 22.4 ps and 6.9 ps at TT, and
18.0 ps and 5.4 ps at FF). Inputs
gain that half spread. Outputs gain it less the clock reconvergence credit
that the resolved form takes on the common clock path, which can make them
lose up to the same amount. The script times both forms through twelve
AHB-Lite and event-stream ports at each corner and fails where a slack moves
by more than 0.01 ps away from that amount.

In the constraints every input is driven by a BUFx4_ASAP7_75t_R and every
output drives 5 fF.

Resets
------

The resets are core_rst_n (north edge, beside core_clk), hresetn (with the
AHB-Lite ports) and fwd_rst_n_0 to fwd_rst_n_7 (with each lane's receive
ports), all active low. Each may be asserted asynchronously, and is released
through a synchronizer in its own domain, so its release needs no timing at
the pin. A reset must stay asserted for at least its minimum length while the
clocks of the domains that it clears run. The minimum lengths, and what each
reset alone does, are specified in the *Interface specification*, section
Resets.

Test mode and scan chains
-------------------------

test_mode is static. At 1 it clocks every domain from scan_clk and lets each
reset pin pass its synchronizer, and it must be 0 in functional use. scan_en
is a timed input on scan_clk, so the shift constraints time the capture
cycles at scan_clk as well as the shift. The block has 30 chains on
scan_in[29:0] and scan_out[29:0], on the west edge. Each chain stays in one
clock domain. The assignment of chains to lanes and domains is given in the
*Interface specification*, section Block ports. The chains are stitched by
location in the layout, so their lengths and order are those of the routed
netlist, and every flip-flop in them inverts its data. On layout R14 the
chains are as follows, as the scan flush shifted them (on R11 and R13 each
lane's chains 1 and 2 held 1,958 flip-flops and came out true).

============================== ============ ====================== ========== ===============
Chains                         Domain       Route                  Flip-flops Out after shift
============================== ============ ====================== ========== ===============
3N, for lane N from 0 to 7     fwd_clk_N    lane N's chain 0       1,170      true
3N+1                           core_clk     lane N's chain 1       1,958      true
3N+2                           core_clk     lane N's chain 2       1,959      inverted
24 and 26                      core_clk     top                    1,830 each true
25, 27 and 28                  core_clk     top                    1,831 each inverted
29                             hclk         top                    133        inverted
============================== ============ ====================== ========== ===============

Each lane has three chains of its own, on its scan_in[2:0] and scan_out[2:0]
pins (1,170, 1,958 and 1,959 flip-flops on R14), which the block joins to its
ports.

Power
-----

The supply pins are VDD and VSS, on the block's M9 grid. The top carries its
grid on M8 and M9 down to M7 straps over the lanes, which meet the lanes' M6
supply pins. The static drop on each rail is held within 3% of the supply,
split as 1.0% in the lane and 2.0% in the top, because the drops of the two
levels add and the top alone feeds the memories. At TT, 0.70 V, that is 7 mV
in the lane and 14 mV in the top; run R11 reads 0.45% and 1.93%, and run R12
(release 1.1) reads the same. Run R13 (release 1.2) reads 0.72% in the top,
with the memories clocked only when they read or write, and the present run
R14 reads 0.44% in the lane and 0.72% in the top, with 134.5 mW in the
workload run. The 3% counts from
the block's supply pins, so the chip grid's own drop to those pins comes on
top. For the drop analysis each macro, fakeregfile_64x64 and fakeram_256x64
alike, is counted with 2 mW on top of its Liberty power.

The block's power comes from the workload activity at TT:

=============================================== ============= =============
Activity                                        Release 1.1   Release 1.2
=============================================== ============= =============
The workload run (memories accessed in 0.05% to 266.1 mW      135.5 mW
0.83% of the cycles), measured by the sign-off
Full memory activity, an event on every lane in about 266 mW  about 266 mW,
every cycle, computed from the memories'                      at most 290 mW
Liberty figures
=============================================== ============= =============

In release 1.1 every memory takes a clock edge in every cycle, so its power
hardly depends on the event rate. In release 1.2 each memory clock pin takes
an edge only in the cycles in which that memory reads or writes, and with an
event on every lane in every cycle every memory does. The memories' views
charge 1.345 pJ at each edge of a clock pin, 130.7 mW for the 36 pins at
1.35 GHz, which brings release 1.2 back to release 1.1's figure; if every
memory data, address and enable pin also toggled in every cycle, their
0.013 pJ an edge adds up to 27.1 mW more. The lanes count with their own
workload's 10.37 mW each in both figures; their power at that event rate is
not computed. At full memory activity release 1.1's drop, 1.93% at the
register files on the same grid and memory places, is the bound for release
1.2 (run R12). The chip's power grid and budget take the full-activity
figure.

Keep-out
--------

The 60 x 60 µm keep-out fills the block's north-east corner, the last 60 µm
of its north and east edges (from x = 642.432 µm and y = 140.880 µm), and holds the core PLL and its loop filter. The block
places no cells there and routes nothing below M6 across it. The
core_clk pin stands on the north edge just west of it, so that the PLL output
reaches the pin over a short wire.

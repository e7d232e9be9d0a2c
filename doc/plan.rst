Design plan
===========

Girona-ED is the error detector of the 800G BERT instrument ASIC. It checks a
PRBS13Q or PRBS31Q pattern on each of eight 53.125 GBd PAM4 receive lanes, with
or without Gray coding and 1/(1+D) mod 4 precoding, and keeps exact bit,
bit-error and symbol-error counts, two histograms per lane and a time-stamped
capture ring of 1,024 events. The host reaches it over AHB-Lite, and events
can also leave on a 64-bit valid/ready stream. The block is built on ASAP7
with a 1.35 GHz core clock, in about 300,000 standard cells and 20 SRAM
macros.
Its behaviour at the ports and registers is given in the *Interface
specification*.

Levels
------

The design has two levels. Their module names are used by the limits, the
sign-off configurations, the build folders and the RTL.

============== ============= ==================================================== ============= ============
Level          Module        Contents                                             Cell estimate Cell ceiling
============== ============= ==================================================== ============= ============
Lane partition ``ed_lane``   capture, input FIFO, gearbox, lock hypotheses,       37,000        74,000
                             search, tracking checker
Top            ``girona_ed`` eight ``ed_lane``, eight histogram banks, capture    27,000 own    54,000 own
                             ring, register file, event stream
============== ============= ==================================================== ============= ============

Eight lanes and the top's own logic give 8 x 37,000 + 27,000 = 323,000 cells.
Both levels lie far below the sign-off command's capacity of about 110,000
synthesized cells a level.

The lane is hardened once and placed eight times, all in orientation R0, so
that one abstract, one timing model and one pin order serve every copy. The
top instantiates it with no parameter override. Instance names are written
out (``u_lane_0`` to ``u_lane_7``, ``u_bank_0`` to ``u_bank_7``, ``u_ring``,
``u_stream``, ``u_ahb_slave``, ``u_bridge``, ``u_regs``), so that netlist, DEF
and constraint names carry no escapes. On both levels every lane output comes
from a flip-flop and every lane input goes into one, which makes each path
between a lane and the top one cycle of wire.

==================== ===== ===============================================================
Module               Level Function
==================== ===== ===============================================================
``ed_capture``       lane  129 capture flip-flops on the forwarded clock at the lane pins
``ed_fifo``          lane  asynchronous FIFO of eight words into the core clock
``ed_gearbox``       lane  64-symbol words in, 48-symbol check words out
``ed_checker``       lane  hypotheses, search, tracker, counters, snapshot and event register
``ed_hypothesis``    lane  one lock hypothesis, ``NUM_HYPOTHESES`` copies
``ed_search``        lane  choice of the winning hypothesis and the hand-over
``ed_tracker``       lane  tracking checker, counting and binning
``ed_prbs_pkg``      both  pattern advance matrices, built by constant functions
``ed_bank``          top   histogram bank, one per lane
``ed_ring``          top   capture ring and stream FIFO
``ed_stream``        top   two-entry skid buffer at the stream port
``ed_ahb_slave``     top   AHB-Lite slave on hclk
``ed_bridge``        top   request/acknowledge bridge between hclk and core_clk
``ed_regs``          top   configuration and status registers in the core domain
==================== ===== ===============================================================

Memories, clock gates and synchronizers sit behind the wrappers
``ed_regfile_64x64``, ``ed_ram_256x64``, ``ed_clock_gate`` (the ASAP7 ICG with
its test enable), ``ed_clock_mux``, ``ed_sync`` and ``ed_reset_sync``.

Memories
--------

All 20 macros are at the top. The lane holds none, so it is pure standard
cells.

================================================== ===== ================= ============ =============================
Use                                                Count Macro             Size (µm)    Ports
================================================== ===== ================= ============ =============================
Transition histogram, 64 bins of 64 bits, per lane 8     fakeregfile_64x64 8.36 x 28.0  1R1W, both clocks on core_clk
Interval histogram, 64 bins of 64 bits, per lane   8     fakeregfile_64x64 8.36 x 28.0  1R1W, both clocks on core_clk
Capture ring, 1,024 records of 64 bits             4     fakeram_256x64    16.72 x 42.0 single port
================================================== ===== ================= ============ =============================

Ring entry ``i`` is held in macro ``i mod 4`` at address ``i / 4``. The
register file gives its read data one cycle after the read and does not write
through, so a read and a write of one address in one cycle return the old
word. Both macros have a typical Liberty view only (218 ps clock to output,
50 ps setup and hold). Their timing therefore carries a 10% derate, and every
figure that rests on them is an estimate. The kit's Verilog model of
fakeregfile_64x64 has the wrong ports, and its model of fakeram_256x64 ORs
each write into the old word, so the project keeps its own model of each.

Sizing
------

The sizing parameter is ``NUM_HYPOTHESES``, the number of lock hypotheses per
lane, accepted from 2 to 8 and planned at 8. It changes the time to lock and
not the outcome of a search (*Interface specification*, section Lock). At 2
the search takes four windows instead of one. The parameter is set after the
first synthesis to the value whose lane cell count comes nearest 37,000. If
the first synthesis of a level gives more than the sign-off capacity, the
parameter may go below its range.

The first synthesis gave 30,001 cells for the lane at ``NUM_HYPOTHESES`` = 8,
the top of the accepted range, which still lies below the 37,000-cell
estimate, so the parameter stays at 8. The lane area and the outlines follow
from that synthesis by the rules of the Floorplan section: the cell area with
the scan flops (7%) and an allowance for tree and repair (10%), at 66%
utilization, in a lane wide enough for the block's 3.5 to 1 outline to hold
the ring's stacked memories above the lanes.

============================================== ================== ==========================
Figure                                         Starting value     First synthesis
============================================== ================== ==========================
Lane cells after synthesis                     37,000             30,001
``NUM_HYPOTHESES``                             8                  8
Lane cell area after scan, tree and repair     5,100 µm²          5,043 µm²
Lane outline                                   72 x 107 µm        75.6 x 103.68 µm
Top's own cells                                27,000             28,497
Block outline                                  674 x 193 µm       705.888 x 201.960 µm
Channels between lanes                         10 µm              10.368 µm
============================================== ================== ==========================

Later RTL changes moved the synthesized counts. The table below gives the
cell counts of the frozen RTL at ``NUM_HYPOTHESES`` = 8 beside the estimates,
after synthesis and after routing in layout R11. The synthesized counts are
the standard cells in each level's synthesis report, at the top without its
eight lanes and 20 macros. The routed counts are the standard cells in each
level's final DEF, including the clock trees, port buffers and repair cells
but no tap cells, fillers or decaps. Each routed lane also holds 1,124 tap
cells (end caps included) and 26,625 fillers and decaps, and the top holds
10,625 tap cells and 198,584 fillers and decaps.

============================================== ========== ========= =================== ===================
Figure                                         Estimate   Synthesis Routed (layout R11)   Release 1.1 (R12)
============================================== ========== ========= =================== ===================
Lane cells                                     37,000     29,571    32,712              32,712
Top's own cells                                27,000     29,904    39,259              39,574
Block cells, eight lanes and the top's own     323,000    266,472   300,955             301,270
SRAM macros                                    20         20        20                  20
============================================== ========== ========= =================== ===================

Release 1.1's synthesis of the top has 30,177 cells. Its layout R12 is R11 with 333 cells added by the
functional patch (30 cells of the new cones, 173 repair cells and 130 spare cells) and 18 removed.

At the RTL freeze the outline follows from the frozen lane's placed
area instead of the allowance: 66% is the utilization after placement, with
no further room. Layout R5 measured the placed growth over the synthesized
area with scan flops at 7.1% (4,901.7 µm² over 4,576.8 µm²), which gives a
core of 7,427 µm² and, at the least width that keeps the ring's memories
and the 3.5 to 1 outline, a lane of 75.168 x 101.520 µm and a block of
702.432 x 200.880 µm (goals of 7,650 µm² and 141,400 µm² on die_area_um2).

The routed lane of layout R11 measured 8.1% of growth. Its core keeps 0.54 µm
from the west and east edges and 0.27 µm from the north and south edges, where
the pin rows stand, and takes the 374 rows that the 7,650 µm² goal leaves room
for. Releases 1.0 to 1.2 keep that lane.

The present lane (layout R14) synthesizes smaller than R11's, and at R11's
outline it filled 65.34% of its core. It keeps R11's width of 75.168 µm, for
which the block's outline was built, and its rows follow its own placed
growth of 7.0% (4,888.2 µm² of cells and taps over 4,569.8 µm² synthesized
with scan flops): 371 rows. The block's outline, lane pitch, channels and
test ports stay as they were; the test ports span the west edge beside the
lanes as tall as R11's.

============================================== =============================== ==============================
Figure                                         Layout R11                      Layout R14
============================================== =============================== ==============================
Lane outline                                   75.168 x 101.520 µm, 7,631 µm²  75.168 x 100.710 µm, 7,570 µm²
Lane core                                      74.088 x 100.980 µm, 7,481 µm²  74.088 x 100.170 µm, 7,421 µm²
Lane utilization, routed (cells and taps)      65.85%                          65.94%
Block outline                                  702.432 x 200.880 µm            702.432 x 200.880 µm
Channels between lanes                         10.368 µm                       10.368 µm
============================================== =============================== ==============================

Lane pipeline
-------------

Data flows through the partition from its south edge to its north edge.

1. Capture (``ed_capture``). The 128 data bits and valid are registered on
   fwd_clk right at the lane's south pins, in 129 flip-flops.
2. Input FIFO (``ed_fifo``). Eight words are held in flip-flops, with
   Gray-coded pointers that cross through two-stage ``ed_sync`` synchronizers
   in each direction. The forwarded side writes every valid word, and the
   core side reads at most one word per core cycle. A word that arrives at a
   full FIFO is dropped and reported as an overflow in the core domain. The
   FIFO is flushed while either side is in reset.
3. Gearbox (``ed_gearbox``). A 112-symbol buffer takes a 64-symbol word when
   it has room after this cycle's output, and gives one 48-symbol check word
   per core cycle whenever it holds 48. Because the room test counts the same
   cycle's output, the fill runs 64, 80, 96, 112 and repeats, with a check
   word in every cycle while the FIFO has words. Every shift is a multiple of
   16 symbols, so the buffer needs only 4-to-1 selects. A ``cmd_bubble``
   pulse withholds one check word.
4. Lock hypotheses (``ed_hypothesis``). Each hypothesis fixes one coding
   choice, decodes the 48 symbols into 96 pattern bits, which are
   registered, and compares them with the 96-bit expected word held in a
   register. The decoding, the error count of a word, the all-zero rule and
   the choice between reseed and advance are specified in the *Interface
   specification*, section Lock. Both candidate next words, the one advanced
   from the current expected word and the one seeded from the current
   received word, are computed beside the error detect, so that only the
   detect, the fan-out of its decision and a 96-bit mux lie in series in the
   reseed loop, which closes in one cycle. Each hypothesis counts its errored
   bits over a window.
5. Search (``ed_search``). The rounds, the windows, the choice of the winner
   and the hand-over word follow the *Interface specification*, section
   Lock. On lock the search passes the choice, the expected word and the
   decode carry (the last received level) to the tracker, all taken from the
   same word, and the hypotheses' clocks are gated off.
6. Tracking checker (``ed_tracker``). It runs its pattern state freely from
   the hand-over, maps the expected bits to levels with the locked bit order
   and Gray setting, and precodes the expected levels against the locked
   sequence, so that one line error counts as one symbol error. Over a word
   the precoder ``P(j) = (G(j) - P(j-1)) mod 4`` is an alternating prefix
   sum, ``P(j) = (-1)^j (S(j) - c) mod 4``, where ``S(j)`` sums ``G`` up to
   ``j`` with the odd positions negated and ``c`` is the 2-bit carry. The
   first carry is the hand-over's decode carry, and every later one is the
   last expected level of the previous word. Counting, binning and the causes
   of loss of lock are specified in the *Interface specification*, section
   Tracking and counting.
7. Outputs. At most one event per cycle leaves the lane from flip-flops at
   its north edge. The counters are read through a snapshot and a registered
   read port.

At 1.35 GHz the lane checks 48 symbols per cycle, which is 64.8 GBd against
the 53.125 GBd line. At the line rate about 82% of core cycles carry a check
word (53.125 / 64.8), and the others are bubbles, which the banks use for
host reads.

Pattern advance
~~~~~~~~~~~~~~~

The pattern recurrences are given in the *Interface specification*, section
Line format. Stepping a sequence forward by one bit multiplies its state by
``x`` modulo the reciprocal of the polynomial in the usual notation, so
PRBS31 steps modulo ``x^31 + x^3 + 1`` and PRBS13 modulo
``x^13 + x^12 + x^11 + x + 1``. The usual polynomials would run the pattern
backwards. The 96-bit advance is ``x^96`` modulo the reciprocal, built by
shift-and-reduce as in "VHDL Implementation using Elliptic Curve Point
Multiplication", section III.B (Interleaved Multiplier), and in "Field
Algorithms for Elliptic Curves in Small Devices", section 6.2
(Multiplication). The matrices are computed by constant functions in
``ed_prbs_pkg``, not typed in, and the testbench checks them against a
bit-serial generator.

Top units
---------

Histogram bank (``ed_bank``). One bank stands above each lane. Each of its two
1R1W macros has its own read-modify-write pipeline, with a clock gate.

===== ============================================================
Cycle Step
===== ============================================================
1     the event is registered on arrival from the lane's pins
2     the bin is read
3     the read data is registered behind the forwarding mux
4     the count is incremented
5     the count is written
===== ============================================================

An event takes five cycles from the lane's output register to its write,
within the six allowed. A newer event to a bin still in flight takes the
forwarded count from the increment stage, the write stage or the last write,
because the macro does not write through. Hits on one bin at any spacing
therefore count exactly. A valid bit per bin gives a one-cycle clear, and the
clear also zeroes every count in flight and in the forwarding registers. A
host read uses a cycle without an event, and after 16 cycles of waiting the
bank asks its lane for one bubble on ``cmd_bubble``. The outcomes of reads
and clears that meet events are specified in the *Interface specification*,
section Histograms.

Capture ring (``ed_ring``). The ring takes at most one record per core cycle
from the eight lanes, round-robin, each lane through a two-entry queue with a
drop counter. A record holds the kind, lane, bins, symbol position and a
41-bit core-cycle time stamp. In stream mode the ring is the FIFO ahead of
the event stream. With streaming off it is a circular capture that freezes a
set number of records after its trigger, for the host to read. Consecutive
entries fall in different macros, so a read and a write can meet in one cycle
unless they fall in the same macro.

Event stream (``ed_stream``). The port is 64-bit valid/ready on core_clk.
``stream_data`` and ``stream_valid`` come straight from flip-flops and
``stream_ready`` goes straight into one, through a two-entry skid buffer,
because the port budgets leave only 418 ps inside the block.

Register file (``ed_ahb_slave``, ``ed_bridge``, ``ed_regs``). The AHB-Lite
slave runs on hclk. All configuration and status registers live in the core
domain and are reached through one request/acknowledge bridge, which inserts
wait states. 64-bit values are read through snapshots and held high words.
Both halves of the bridge are held in reset while either reset is asserted,
each taking the other's reset through an ``ed_reset_sync``. A pending request
is withdrawn before the slave answers ERROR, and the core half starts only
after it has seen the request idle, so that no access is lost, repeated or
invented across a reset.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Uncertainty
     - Domain
   * - core_clk
     - on-die PLL in the north-east keep-out
     - 740.74 ps
     - 22.2 ps setup, 8 ps hold
     - core side of the lanes, the top
   * - fwd_clk_0 to fwd_clk_7 (lane pin fwd_clk)
     - SerDes receiver of each lane
     - 1,204.70 ps
     - 36.1 ps setup, 8 ps hold
     - capture and FIFO write side of one lane
   * - hclk
     - chip fabric
     - 2,500 ps
     - 75 ps setup, 8 ps hold
     - AHB-Lite slave, hclk half of the bridge
   * - scan_clk
     - test pin
     - 10,000 ps
     - 300 ps setup, 8 ps hold
     - every flip-flop, shift mode only

Setup uncertainty is 3% of each period. All four kinds of clock are
asynchronous to each other, and so are the eight forwarded clocks. The
crossings are the FIFO pointers, the ``ed_sync`` synchronizers and the
register bridge. Each is bounded by a maximum delay with no hold check, and
the constraints declare no clock groups.

Each domain's clock passes an ``ed_clock_mux``, which selects scan_clk when
test_mode is 1. The kit has no clock mux, so the wrapper is an AO22. The lane
has two muxes (fwd_clk and core_clk), and the top two of its own (core_clk
for its own registers, and hclk). The lanes take the output of the top's
core clock mux on both their core_clk and scan_clk pins, so that in shift
mode every core and forwarded register of a lane shifts on the same trunk as
the top's own registers.

===== ======================= ======================= ====================
Mode  Case analysis           Clocks                  Constraints
===== ======================= ======================= ====================
func  test_mode 0, scan_en 0  core_clk, fwd_clk, hclk ``LEVEL_func.sdc``
shift test_mode 1             scan_clk                ``LEVEL_shift.sdc``
===== ======================= ======================= ====================

In shift mode scan_en stays a timed input on scan_clk, and the clock gates
take their test enable from it. An ASAP7 ICG whose test enable is held at 1
passes no edge in timing analysis, so a constant scan_en would leave the scan
enable tree and every gated register untimed in shift. The constraints stand
in ``constraints/``, one file per level and mode.

The resets are core_rst_n, hresetn and fwd_rst_n_0 to fwd_rst_n_7 (lane pin
fwd_rst_n). Each is asserted asynchronously and released through an
``ed_reset_sync`` in its own domain at each level. Every other flip-flop is
reset synchronously, because no ASAP7 scan flop has an asynchronous reset. In
test mode the synchronizers pass their reset pin directly. The lane has three
synchronizers. Its forwarded domain is released from fwd_rst_n and
core_rst_n together, its core logic from core_rst_n, and the core side of its
FIFO from both again. The FIFO is thus flushed when either side resets, and
neither side moves until both are out of reset. What a reset of one domain
alone does, and each reset's minimum length, are specified in the *Interface
specification*, section Resets.

The block has full scan. Flip-flops are swapped to SDFH scan flops after the
floorplan, and only the reset synchronizers' asynchronous flops stay out of
the chains. SDFH has only an inverted output, so the chains invert between
flip-flops. The chains are stitched by location after the first global
placement, one set per clock domain. No chain crosses a domain, and none ends
on a synchronizer's first stage. Each lane has one fwd_clk chain and two
core_clk chains, which run to top ports of their own, and the top adds five
core_clk chains and one hclk chain. The assignment of chains to ports is
given in the *Interface specification*, section Block ports. Clock gates sit
in every hypothesis, the tracker, each bank pipeline and the ring.

Floorplan
---------

Lane outline
~~~~~~~~~~~~

The lane's core area follows from its cell area ``A`` at 66% utilization. The
starting value ``A`` = 5,100 µm², after scan, tree and repair, gives
5,100 / 0.66 = 7,727 µm². The lane must be at least 72 µm wide, so that bank 7
fits beside the keep-out, and at that width it is 107 µm tall, which is the
plan's first estimate. The lane must also be wide enough for the block, at
3.5 to 1, to be tall enough for the ring's memories above the lanes. At
72 µm it is not (see Space above the lanes), so the lane is widened in steps
of the placement grid until the block is tall enough. At the starting cell
area, with its 0.54 µm core margins, the lane comes to about 75.9 x 104.5 µm.

Block outline
~~~~~~~~~~~~~

Eight lanes stand in a row along the south edge, lane 0 at the west, each
above its receiver. With 10 µm channels between them and 14 µm side margins a
lane of width ``w`` gives a block 8 ``w`` + 7 x 10 + 2 x 14 = 8 ``w`` + 98 µm
wide, and the outline is 3.5 times as wide as it is tall. The first estimate,
``w`` = 72 µm, gives 674 x 193 µm. The widened lane gives about 706 x 202 µm
(0.143 mm²). The lanes sit on a strip of top rows about 6.5 µm tall, which
holds the receive port buffers, so every lane spans y = 6.5 to 111 µm. On
the placement grid the lanes stand 86.0 µm apart, from x = 14.3 µm.

===== ================ ===================
Lane  x (µm)           core_clk pin x (µm)
===== ================ ===================
0     14.3 to 90.2     52.2
1     100.2 to 176.1   138.2
2     186.2 to 262.1   224.2
3     272.2 to 348.1   310.1
4     358.1 to 434.1   396.1
5     444.1 to 520.0   482.1
6     530.1 to 606.0   568.0
7     616.0 to 692.0   654.0
===== ================ ===================

The figures in this section follow from the starting cell area and are
recomputed from the first synthesis by the same rules. A larger lane is
widened until the block is tall enough, and the block then grows by eight
times the lane's extra width.

Channels and margins
~~~~~~~~~~~~~~~~~~~~

The 10 µm channels are within the 12 µm limit. They carry routing only and
lie under a hard placement blockage, so no short row is left without taps.
The kit puts no taps in rows shorter than 14 µm, so the side margins are
14 µm wide and hold tapped rows. No wire crosses a lane, because every lane
pin faces the logic it meets.

Keep-out
~~~~~~~~

The 60 x 60 µm keep-out for the core PLL and its loop filter fills the
north-east corner, the last 60 µm of the north edge and of the east edge. In
the starting outline it spans x = 646.3 µm and y = 142.0 µm to the block
edges. It holds no cells and no routing below M6. Lane 7 lies partly
beneath it, and the lane's top edge at 111 µm clears the keep-out's lower
edge by 31 µm.

Bank width beside the keep-out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank stands above the west part of its lane. Its two 64x64 macros are
stacked in one column, 8.36 µm wide and about 60 µm tall with their 4.32 µm
gap, in orientation MY, so that their M4 pin edges face east into the bank
logic beside them. The column stands 8.64 µm above the lanes: the memories
block M1 to M4, and the nets between the lanes' north pins and the top's
logic run east and west in that channel. A bank is then about 26 µm wide. Lane 7 ends 14 µm from the
east edge and the keep-out begins 60 µm from it, so between lane 7's west
edge and the keep-out lie ``w`` + 14 - 60 = ``w`` - 46 µm for bank 7. At the
least width of 72 µm that is exactly the bank's 26 µm, and in the
starting outline it is 30 µm. Bank 7 thus stands beside the keep-out like
every other bank. Two macros side by side with their logic between them
would need about 31 µm.

Space above the lanes
~~~~~~~~~~~~~~~~~~~~~

The ring's four 256x64 macros were first planned in two columns of two,
between bank column 3 and the west edge of lane 4, near the stream pins. A
column is 2 x 42 µm of macros with three 2.16 µm gaps, 90.5 µm in all. With
the first estimate the block leaves 193 - 6.5 - 107 = 79.5 µm above the
lanes, 11 µm short, and this is what widens the lane; the outline keeps that
room. Up to layout R5 the memories stood so, and the two columns walled the
ring's logic off from the lanes and the register reads, whose nets then
crowded the 2.16 µm gaps (125 overflowing gcell edges at global route). From
layout R6 on they stand in two facing pairs against the north edge, one
between the bank columns of lanes 3 and 4 and one between those of lanes 4
and 5, each pair's west macro in MY and east macro in R0 with the ring's
logic between and below them, which leaves the band above the lanes open
from end to end below the pairs. The register file sits at the
north-west near the AHB-Lite pins.

The top's own 27,000 cells take about 3,700 µm² at the lane's mean cell size,
and its macros 6,550 µm². Outside the lanes, channels and keep-out the block
has about 68,000 µm², so the top's own utilization is about 15%. The outline
is set by the lanes, the ring's columns and the aspect ratio, not by the
top's own logic.

Pins
~~~~

================= ========================================================= ===== =============================
Interface         Ports                                                     Count Edge
================= ========================================================= ===== =============================
Receive, lane N   fwd_clk_N, fwd_rst_n_N, rx_data_N[127:0], rx_valid_N      131   south, under lane N
Core clock        core_clk, core_rst_n                                      2     north, west of the keep-out
AHB-Lite          hclk, hresetn and the bus signals                         92    north, west half
Event stream      stream_data[63:0], stream_valid, stream_ready             66    north, centre
Test              scan_clk, scan_en, test_mode, scan_in[29:0],              63    west
                  scan_out[29:0]
================= ========================================================= ===== =============================

The south edge carries 1,048 receive pins, 131 under each lane, about
0.58 µm apart. The north edge carries 160 pins on the 646 µm west of the
keep-out.

The lane's receive pins (fwd_clk, fwd_rst_n, rx_data[127:0], rx_valid) are on
its south edge in bit order, with fwd_clk at the centre. core_clk is at the
centre of the north edge, with core_rst_n, the configuration inputs
(``cfg_*``), the command inputs (``cmd_*``), the status outputs
(``status_*``) and the event outputs (``event_*``) beside it, the event pins
under the bank logic. These are 136 pins on the lane's north edge. The
scan_in pins, scan_clk, scan_en and test_mode are on the west edge, and the
scan_out pins on the east edge.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

The lanes route on M1 to M6 and have their supply pins on M6. The top routes
signals on M1 to M7 and carries its supply on M8 and M9 down to M7 straps
over the lanes, which join the lanes' M6 pins. The kit gives M8 and M9 no
resistance, so the layout scripts set both from the extraction rules before
any drop analysis.

The block is expected near 0.2 W. Each lane takes about 18 mW (2.3 W/mm²
over 7,900 µm²), the 20 macros 2 mW each and the top's own logic the rest.
That is about 1.4 W/mm² over the block.

Clocking
--------

core_clk trunk
~~~~~~~~~~~~~~

The core_clk root is the block pin on the north edge beside the keep-out,
where the PLL's output arrives, and the top's core clock mux stands right
under it. The trunk is built by hand, on wide upper-layer wires with SLVT
repeaters, from the mux to the centre of the block, and from there in equal
branches west and east. The branches tap each lane's core_clk pin, at the
centre of the lane's north edge, and its scan_clk pin, and the top's own
tree starts at the centre. In the starting outline the lane pins lie 43, 129, 215 and 301 µm from
the centre on either side, so mirrored lanes see the same wire. From the pin
to lane 0 is about 650 µm of wire, and a trunk across the block costs about
250 to 300 ps at SS.

The 650 ps insertion limit from the block pin is split between the levels.

=============================== ============== ================
Segment                         Share          Limit
=============================== ============== ================
Block pin to lane core_clk pin  at most 350 ps
Lane pin to lane registers      about 300 ps   380 ps
Block pin to any register       at most 650 ps 650 ps
=============================== ============== ================

The trunk's estimate leaves 50 to 100 ps of the top's share, and the lane's
share leaves 80 ps under its own limit. Skew is at most 60 ps within a
partition and 120 ps across the block. The top's own registers are balanced
to the lane registers, so that the one-cycle paths between lanes and top see
no more than the block's skew. The macros' clock pins are clocked about 40 ps
ahead of the bank flip-flops for their hold (see Budgets, and Memory clocking
for release 1.2).

The trunk's wide wires run on M6 and M7 only; the drops to the buffers and
the lane pins keep the default width, since a wide M5 wire meeting a pin's
taper left a shape that the rules refuse (run R5). The top's own tree is
built of BUFx6f, BUFx8 and BUFx12f: a BUFx4 stage with a long load gave the
late end of the top's skew (run R5). Setup repair after routing changes only
the cells of failing paths and leaves the trees as built.

Forwarded-clock capture tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The forwarded-clock budget is measured from the lane's fwd_clk pin, the
partition pin. Insertion to the 129 capture flip-flops is at most 120 ps,
their spread at most 60 ps, and each data bit's delay from its pin to its
flip-flop within 60 ps of the clock's insertion. The clock passes the port
buffer, the scan clock mux and one strong driver to the capture flip-flops,
which are placed in a band just above their pins.

============================== =========
Stage                          LVT at SS
============================== =========
Port buffer                    25 ps
AO22 scan clock mux            41 ps
BUFx24 into 75 fF              51 ps
Whole path with wire           127 ps
============================== =========

The whole path in LVT misses the 120 ps limit, so these three cells are SLVT,
which brings it to about 106 ps and leaves 14 ps. The rest of the lane's
fwd_clk tree, for the FIFO storage, branches off after them. A data bit with
only a port buffer would land about 100 ps ahead of its clock, so each
receive bit passes its port buffer and a matched delay of like cells, which
keeps it within 60 ps of the clock at every corner. At the top, the strip's
port buffers are alike for a lane's clock and data, so the timing at the
block pins carries over to the partition pins.

Budgets
-------

All budgets are at SS (0.63 V, 100 C) with 5% OCV and the uncertainties of
the clock table, and hold is also checked at FF.

=================== ================================================ ==============================================
Path                Budget                                           Measured on layout R11
=================== ================================================ ==============================================
Reseed loop         The cycle less setup uncertainty is 740.74 -     +34.4 ps of slack at SS from
                    22.2 = 718.5 ps, which at a 5% derate allows     u_checker.g_unit[0].u_hypothesis.expected[29]
                    684 ps of delay. The expected-word flop, XOR,    to expected[48], the worst of the loop in the
                    more-than-four detect, decision fan-out and      lane's sign-off, and the same in all eight
                    96-bit mux take about 560 ps with the strongest  placements because the loop lies inside the
                    LVT cells, which leaves about 124 ps for wires,  partition
                    setup and skew. Each hypothesis is therefore
                    placed as one cluster.
Macro read          218 ps with its 10% derate (240 ps), the         within the block's setup slack of +80.1 ps
                    forwarding mux and setup take about 330 ps of    at SS (sign-off)
                    the 718.5 ps.
Bank increment      The 64-bit increment and forwarding mux take     within the block's setup slack of +80.1 ps
                    about 520 ps.                                    at SS (sign-off)
Lane to top         One cycle of wire from a lane's output flop to   within the block's setup slack (sign-off) and
                    a top input flop.                                flat timing, +24.6 ps at SS
Event to bank write Five cycles of the six allowed.                  5 cycles for every one of the 1,657 bin
                                                                     events of the workload, errors and clear runs
                                                                     (event latency check, RTL)
AHB-Lite            2,500 - 1,250 - 75 = 1,175 ps inside the block   met in the block's sign-off and in flat timing
                    in each direction.
Event stream        740.74 - 300 - 22.2 = 418.5 ps inside the        met in the block's sign-off and in flat timing
                    block in each direction.
Receive capture     1,204.70 - 480 - 36.1 - 60 = 628.6 ps less the   met in the lane's sign-off
setup               flop's setup.
Receive capture     150 ps plus data delay less clock insertion, at  124.4 ps at FF, worst in lane 7 at rx_data[54]
hold                least 90 ps.                                     (data 25.6 ps ahead of its clock), 124.5 to
                                                                     124.6 ps in the other seven placements (skew
                                                                     script)
Macro hold          11 ps with the macros' clock 40 ps early.        memory clock pins 49.7 ps ahead of the top's
                                                                     registers on average at SS (skew script),
                                                                     hold met in the block's sign-off
Static IR drop      1.0% in the lane and 2.0% at the top, 3% in all. lane 0.45%, top 1.93% (sign-off ir)
SLVT                At most 32% of cells.                            lane 8.1%, top 2.5% (Vt check)
=================== ================================================ ==============================================

On the present layout R14, whose lane is laid out anew, the reseed loop reads
+38.8 ps of slack at SS, from ``u_checker.g_unit[1].u_hypothesis.expected[52]``
to ``expected[48]``, the receive capture hold 124.5 to 124.6 ps at FF (at
rx_data[71]), the static drop 0.44% in the lane and 0.72% at the top, and
SLVT 11.2% of the lane's cells and 6.1% of the top's (run record *Lane
counting and lock rules*).

The AHB-Lite and event-stream budgets count from the clock phase of the
block's port registers, not from the clock pin (*Interface specification*,
section Block ports). An output path measured from the pin would lose the
whole insertion of its register, several hundred picoseconds, from its
418.5 ps, and the chip therefore clocks its peers at that phase. The
insertion at each corner is given with the hand-off constraints
(*Integration notes*, section Port timing).

The receive data changes 150 ps to 480 ps after fwd_clk rises at the pin and
is captured on the next rising edge. The capture hold margin is 150 ps plus
the data delay ``d`` less the clock insertion ``L``. The matching rule keeps
``d`` at least ``L`` - 60 ps, so the margin is at least 90 ps at every corner,
against the 8 ps hold uncertainty and the flop's hold time. Setup leaves
628.6 ps by the same rule. The capture flip-flops share the south edge with
core_clk logic, and the hold margin falls as the clock insertion grows, so
both trees pull against the skew budget there. The capture band therefore
has its own driver, and the rest of the forwarded tree branches off after
it.

The macros' 50 ps hold is 55 ps with the typical-view derate, and with 8 ps
of uncertainty it needs 63 ps against a clock to output of 34 ps at FF. That
leaves every macro input about 29 ps short, about one delay cell a pin and
1,800 cells in all. Tapping the macros' clock pins about 40 ps ahead of the
bank flip-flops covers it with 11 ps to spare. The paths into the macros lose
the same 40 ps of setup, and the read path out of them gains it.

The static drop on each rail is held within 3% of the supply. Because the
drops of the two levels add, the lane takes 1.0% from its M6 pins to its
cells and the top 2.0% from the block pins to its own cells, the memories and
the lane pins. At the typical 0.70 V the shares are 7 mV and 14 mV. Each
memory is counted with 2 mW on top of its Liberty power for this analysis.
The first routed layouts gave 0.42% inside the lane and 2.19% at the top's
register files, which sit at the top alone, so the split moved from an even
1.5% each to this one; a lane cell still sees at most 3% in all.

LVT is the default flavour and RVT serves where timing allows. SLVT is used
in the capture tree, the core_clk trunk and wherever a path needs it, within
32% of cells.

Release 1.1
-----------

Release 1.1 adds GLOBAL_COMMAND to the register map (see the *Interface
specification*). One write gives every lane in its mask the snapshot and
counter clear of LANE_COMMAND on one core cycle, so that the counts of all
eight lanes of an 800G port come from the same edge. The pulses leave the
existing cmd_snapshot and cmd_clear flops of ``ed_regs``, so no port, pin or
register is added and the lane does not change.

Release 1.0's layout is kept. The new RTL is synthesized, and a functional
patch is applied to release 1.0's routed and repaired block before fill
(stage ``5_4_functional_eco``):

1. The fan-in cones of the sixteen changed flops are copied from the new
   netlist. Flops and the named wrapper cells end a cone, and they are found
   in the layout under the same names. Gates of the old cones that no longer
   drive anything are removed.
2. The new cells are placed near their pins with every released cell
   locked. Design repair and a setup repair that may insert buffers then
   act on the new and changed nets alone, with released cells and nets
   marked dont_touch, followed by hold repair on the same nets.
3. Only the new and changed nets are routed. The other released nets are
   turned into special wiring while the router runs, so it cannot move
   them, and are restored afterwards. Signal nets with M1 or M2 wire over a
   new cell are left free, because the new cells' pins may need those
   tracks. Clock nets are always held.
4. Fill, GDS, extraction and the resolved constraints follow as for any
   layout.

The lane's netlist, GDS and views stay those of release 1.0. make rebuilds
release 1.0's block from its own register block (``rtl/release-1.0``) under
``build/release-1.0``, and release 1.1's under ``build/release-1.1``, and
``make release-check`` compares both, and the lane, with their hashes.

Spare cells
~~~~~~~~~~~

The patch stage also places spare cells for later metal-only changes (in
release 1.2 the placement stage places them, by the same rules). Each
cluster holds one cell of the most used master of each kind in the block's
own netlist, two of the inverters, buffers, NAND2 and NOR2, and a tie-low
cell that drives all of the cluster's inputs. The outputs are left unloaded.
AO22x1 with a spare inverter serves as a two-input multiplexer, since the
library has no multiplexer cell. There are no spare flip-flops (DR-23).

============ ===== ===============================================================
Kind         Count Master
============ ===== ===============================================================
Inverter     2     INVx1_ASAP7_75t_R
Buffer       2     BUFx2_ASAP7_75t_R
NAND2        2     NAND2x1_ASAP7_75t_R
NOR2         2     NOR2x1_ASAP7_75t_R
AOI          1     AOI21x1_ASAP7_75t_R
OAI          1     OAI22x1_ASAP7_75t_R
XOR          1     XOR2x2_ASAP7_75t_R
Multiplexer  1     AO22x1_ASAP7_75t_R
Tie-low      1     TIELOx1_ASAP7_75t_L
============ ===== ===============================================================

The ten clusters, 130 cells in all, are placed at the centre of the logic of
each bank, of the ring and of the register block, and legalized into free
sites there. The channels between the lanes and the keep-out have no free
sites, so no spare lands in them.

=========== ================== ==================
Cluster     x (µm)             y (µm)
=========== ================== ==================
bank_0      29.3 to 32.1       142.0 to 143.4
bank_1      114.2 to 116.5     139.9 to 140.9
bank_2      200.1 to 201.6     142.0 to 143.1
bank_3      283.0 to 285.2     142.6 to 144.2
bank_4      366.0 to 368.4     140.4 to 143.1
bank_5      451.5 to 452.8     140.7 to 143.6
bank_6      537.0 to 538.3     140.4 to 143.6
bank_7      586.1 to 587.1     142.8 to 143.6
ring        302.0 to 303.6     138.2 to 140.1
registers   329.2 to 330.3     123.1 to 123.9
=========== ================== ==================

Release 1.2
-----------

Release 1.1's block power in the workload run at TT is 266.1 mW. Its
per-instance power splits as follows:

============================================ ==========================================================
Part                                         Power
============================================ ==========================================================
16 register files (fakeregfile_64x64)        118.4 mW, 7.40 mW each, nearly all internal power on rclk
                                             and wclk at every edge
4 ring memories (fakeram_256x64)             15.1 mW
8 lanes, at the lane's own figure            83.0 mW
The drop assumption's 2 mW per memory        40.0 mW
The top's own cells and clock tree           9.7 mW
============================================ ==========================================================

The memories' Liberty models charge about 1.35 pJ on every edge of every
clock pin, whether or not the memory reads or writes, and the memories are
idle in nearly every cycle. Release 1.2 therefore stops each memory's clock
in the cycles in which it neither reads nor writes. No port, register or
function changes, and the lane is not touched: its netlist, GDS and views
stay release 1.0's.

Memory clocking
~~~~~~~~~~~~~~~

======================================= ================ ==========================================
Memory                                  Clock pins       Gate enable, in the same cycle
======================================= ================ ==========================================
8 banks x 2 register files              rclk, wclk       rclk: the file's read enable (the bank's
(fakeregfile_64x64)                                      lookup); wclk: its write enable
4 ring memories (fakeram_256x64)        clk              the memory's chip enable
======================================= ================ ==========================================

Each of the 36 memory clock pins has a clock gate of its own,
``ed_memory_clock_gate``, in the bank or the ring beside the memory wrapper.
The register file wrapper takes separate read and write clocks. The gate's
enable is the signal that drives the memory's enable pin in that cycle, so a
memory takes a clock edge in exactly the cycles in which it reads or writes,
and its read data holds between reads as before. In scan shift the gates stay
closed: the enable is qualified with scan_en low and the gate's test enable
is tied low, since no scan flip-flop sits behind them.

A memory clock pin is a 25 fF load. The lanes' gate, ICGx1, would drive it
with about 400 ps of transition at SS (DR-26), so the memory gates are
ICGx8DC in LVT, which drives 27 fF with about 43 ps of transition and 36 ps
of delay at SS (19 ps at FF), within the 60 ps clock slew limit. Placement
puts each gate just outside its memory, level with the pin that it drives,
and the gate's output gets no buffer.

The memories need a clock about 40 ps ahead of the registers that drive
their inputs, for the 50 ps hold at their inputs. A gate at the pin's old
tap would take that lead away (DR-27). The tree builder reads, for the
clock tree stage only, copies of the memories' views with an insertion delay
of 125 ps at each clock pin; it balances each pin, through its gate, that
much ahead of the registers. Timing after the tree reads the kit's views.
The skew script reports each pin's lead over the earliest register that
launches one of its inputs, and fails under 40 ps at SS and at FF. Tapping
the gates higher up the finished tree was tried first: it met the lead at
placement, but the long taps slowed the top's registers and broke the top's
skew (95.8 ps against 60 ps at SS), and hold repair took 9,512 buffers.

The gates' enables are timed like any path, with the gate's own clock pin as
the capture point. The project's memory activity check
(``make memory-activity``) counts, in the workload run on the RTL, each
memory clock pin's edges and the cycles in which its enable is high, which
must be the same cycles, and prints each memory's activity.

The top is laid out anew from the new synthesis, since 36 gates enter the
core_clk tree: a new revision of the block, not a patch. The outline, ports,
pin places and pin order, macro places, channels, power grid and spare
cells follow release 1.1's scripts, and sign-off's ``[frozen]`` compares
the ports, pins, pin order and outline with release 1.1's finished block.

With an event in every cycle on every lane, every memory takes an edge in
every cycle and the block's power returns to about release 1.1's; the
integration notes give both figures.

Throughput figure
-----------------

The testbench's throughput run prints the figure ``lane_symbols_per_cycle``,
which must be at least 48. Its forwarded clocks run at 985 ps, slightly faster
than the 986.67 ps in which a lane checks one forwarded word at the
testbench's core period of 740 ps (1.35 GHz rounded down to whole
picoseconds), so that each lane's FIFO gains about 0.0013 words per core
cycle. The FIFO's running fill and its pointer synchronizers leave about 3.8
of its eight words free, so a lane drops its first word about 2,960 core
cycles after its line starts (2,961 in each lane of three runs on the RTL, in
the run record *Lane counting and lock rules*). Each lane's 2,000-cycle window
opens about 600 core cycles after its line starts, once its FIFO holds a
backlog, and closes about 2,600 cycles after it, before the first drop; the
run stops each stream as its window closes. The figure is the number of
symbols checked by the slowest lane over 2,000 consecutive core cycles in
which its FIFO never runs empty, divided by 2,000. The workload run keeps
every clock at its period, and its activity gives the power figure.

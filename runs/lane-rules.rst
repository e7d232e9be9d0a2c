Lane counting and lock rules (R14)
==================================

Three rules of the lane's counting and lock were broken in the RTL of releases 1.0 to 1.2 and are mended from
commit 9807739 on: an overflow while unlocked now restarts the search as a flush does, a counter clear counts the
check word of its own cycle after the clear, and LOCK_THRESHOLD is compared only with the winner of all the
search's rounds. This record gives the runs that show each, the layout of both levels that carries the mended
lane (run R14), and two figures of the specification measured on the RTL.

Figures of the specification measured on the RTL
------------------------------------------------

Both were measured on the RTL of commit 9807739 with a copy of the bench that was not committed, run in the
project's simulator.

- First dropped word at 985 ps. A test in the copy started all eight lanes at a forwarded period of 985 ps, as the
  throughput run does, three core cycles apart, with the bench's core clock of 740 ps, and printed the core cycle
  of each lane's first overflow pulse (``u_fifo.overflow``) after its line started. Each lane dropped its first
  word 2,961 core cycles after its start, in each of three runs (seeds 1, 2 and 3). The throughput run's window
  lies about 600 to 2,600 core cycles after each lane's start, before that drop (*Design plan*, section Throughput
  figure). The figure and the FIFO's gain of 0.0013 words a core cycle belong to that 740 ps period: the bench
  rounds the half period of 370.37 ps down to whole picoseconds. The plan first set the 985 ps line against
  64.8 GBd / 64 (987.65 ps), the word time of the rated core period of 740.74 ps, and now names the 740 ps period.
  At 740.74 ps the FIFO gains 740.74 / 985 - 0.75 = 0.0020 words a core cycle, and the 3.8 free words would give
  the first drop about 1,900 core cycles after the line starts, inside the window; that period was not run here.
- Bin event latency. A test in the copy planted one symbol error in each of 40 check words of lane 0 at the line
  rate, seven words apart, and took the core cycle in which each bin event left the lane (``event_valid`` at
  the lane's port) against the bench's capture cycle of the last forwarded word of that check word: 8 events
  took 13 cycles, 27 took 14 and 5 took 15 (*Interface specification*, section Events).

Runs that show each rule
------------------------

``make lane-rules`` runs three of the bench's runs on the RTL and with release 1.0's ``ed_search`` or
``ed_checker`` in place (``rtl/release-1.0``), which must fail. On commit 9807739 (the project's simulator, seed 1):

================= ==================================================== ===============================================
Run               On the RTL                                           With release 1.0's source
================= ==================================================== ===============================================
overflow_search   passed; lanes 0 and 1: 84 and 95 locks, 83 and 94    rejected (ed_search): 826 and 828 bin events on
                  losses to overflows, 263 and 219 overflow events,    the error-free lines, the first at stamp 464
                  no bin event, no error counted
snapshot_clear    passed, 113 checks                                   rejected (ed_checker): 50 failures, from
                                                                       snapshot 2 on no history of the model matches
threshold_change  passed, 83 checks (lanes built with                  rejected (ed_search): 12 failures, lane 0
                  NUM_HYPOTHESES = 2)                                  unlocked where the model locks on its round-0
                                                                       choice
================= ==================================================== ===============================================

overflow_search steps the forwarded periods of lanes 0 and 1 from 930 to 978 ps and from 933 to 981 ps, 1,500
core cycles at each, so that words are dropped every 22 to 231 core cycles, both while locked and while a search
runs. At a single period of 950 or 975 ps every drop met a locked lane (344 and 104 losses to overflows, no
overflow event) and release 1.0's search passed too, which is why the run steps the period. snapshot_clear gives
30 LANE_COMMAND 0x3 writes on each of two lanes with one symbol error every third or fourth word; the model
takes each command between two check words only. threshold_change raises LOCK_THRESHOLD from 0 to 16, 115,
1,000 or 4,000 during the second or third of four rounds; lane 0 tries a choice of round 0, lane 1 one of the
last round.

The sign-off's bench in Verilator passed the block's 12 runs with overflow_search and snapshot_clear added to
the corners run (bench runs 44 s).

Layout R14
----------

Both levels are laid out anew from the RTL of commit 9807739 by the flow of commit 8a4687e, with the block's
floorplan, pins and spare cells of release 1.2; release 1.0's lane is rebuilt apart for releases 1.0 and 1.1.

Three layouts of the lane led to R14:

1. The flow of release 1.2 unchanged: the lane synthesized 29,717 cells (release 1.0's lane 29,571) in
   4,199.0 µm² (4,206.0). Global routing left one M4 gcell edge one track over its adjusted capacity (usage 16
   of 15), as release 1.0's lane did, in one cluster of logic that read 108% of what detailed routing can fill.
2. The placer's routability aim at 0.9 of the capacity (``ROUTABILITY_TARGET``): the same area read 93% and
   global routing ended with no overflow. But the lane filled 65.34% of its core (4,888.2 µm² of cells and taps
   over 7,481.4 µm²), outside the floorplan check's 66% +/- 0.5.
3. Rows from the lane's own placed growth of 7.0% (``PLACED_GROWTH``): the floorplan script also narrowed the
   lane to 74.736 µm, which made the block 698.976 x 199.800 µm, an outline that the block may not change. That
   run was stopped at the block's global routing. With release 1.0's width held (``LANE_WIDTH``), the lane is
   75.168 x 100.710 µm (371 rows instead of 374) and the block stays 702.432 x 200.880 µm: this is R14.

========================================= ============================ ============================
Figure (flow's own reports)               ed_lane                      girona_ed
========================================= ============================ ============================
Outline                                   75.168 x 100.710 µm          702.432 x 200.880 µm
Placed area after routing                 4,894 µm²                    73,685 µm²
Utilization (floorplan check)             65.94% of the core           n/a
Global routing overflow                   0 (tightest area 96%)        0 (tightest area 119%, 0.2%
                                                                       of the die over 100%)
Detailed routing violations               0                            0
Setup / hold slack, flow's extraction     +23.2 / +10.5 ps             +42.4 / +10.6 ps
========================================= ============================ ============================

Sign-off of R14
---------------

Both levels' whole sign-off ran on R14 at commit 5a82e0e with ``--record`` (10 jobs; the lane in 10 min 47 s, the
block in 38 min 2 s), which renewed every figure of ``runs/signoff.csv``; the record check therefore reads N/A
in these two runs. The lane's whole sign-off had already passed on the same lane before the block's test ports
were mended, with its record check comparing against release 1.0's figures (16 of 16 within 2%)::

   SIGNOFF PASS ed_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=29717 die_area_um2=7570.2 core_area_um2=7421.4 cell_area_um2=4861.1 power_mw=10.305
     setup_slack_ns=0.028347 hold_slack_ns=0.010527
   SIGNOFF PASS girona_ed: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: synth_cells=30049 die_area_um2=1.411e+05 cell_area_um2=6350.2 power_mw=134.51
     setup_slack_ns=0.03468 hold_slack_ns=0.010496

A first whole sign-off of the block on R14, before the test ports kept release 1.1's span, failed [frozen] on the
block's pins (61 changes of up to 0.19 um on the west edge) and was stopped; commit 5a82e0e mends it.

The lane's worst setup path (+28.3 ps at SS) runs from a hypothesis unit's expected word into its error count.
The reseed loop itself, from the expected-word register back to it, was read in an OpenROAD session of its own
on the sign-off's routed database of the lane, its SS parasitics and the lane's functional constraints with the
sign-off's helper: +38.8 ps at SS, from ``u_checker.g_unit[1].u_hypothesis.expected[52]`` to ``expected[48]``.
The same session read the sign-off's worst setup path at +28.35 ps, as the sign-off did.

The project's own checks (the list of ``make signoff``, then ``make handoff port-insertion``) all passed on R14 in
the build folder that holds it, in 15 min 16 s, each rejecting its bad cases: releases 1.0 and 1.1 rebuilt equal
to their hashes, lane-rules as above, scan shift through all 30 chains of the block and 3 of the lane, skew at
SS, FF and TT (forwarded-clock insertion 97.9 to 109.0 ps at SS, core_clk insertion up to 558.0 ps, block skew
56.9 ps, memory leads 97.7 to 124.6 ps at SS and 55.0 to 74.7 ps at FF), flat timing in both modes at SS and FF
on the hand-off's constraints (+23.2 ps setup at SS, +10.5 ps hold at FF), and equivalence of both levels' routed
netlists to the RTL. Release 1.2's block, which make now rebuilds too, came out with the GDS and DEF hashes that
its record gives (87515025... and b7f9e6b4...) in 3 min 5 s, and ``runs/release-1.2.sha256`` holds its views.
The block holds 5,147 hold buffers (R13: 4,833).

From a clean checkout
---------------------

A fresh clone of commit 450da58 (R14's design, flow and checks, with the renewed record), in an empty build
folder beside the locked limits, ran plain ``make signoff`` with exit 0 in 1 h 8 min 5 s (10 sign-off jobs,
8 layout threads): both levels and releases 1.0 to 1.2 laid out, then::

   SIGNOFF PASS ed_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS girona_ed: 31 passed; not applicable: antenna, rebuilt, faults

with the same figures as the sign-off of R14 (record 16 of 16 on each level), and then every one of the project's
own checks, each passing and rejecting its bad cases: the three releases equal to their hashes, ECO timing,
memory timing, floorplan, Vt, four-state reset, event latency, memory activity, GLOBAL_COMMAND, lane rules,
mutant proofs, scan shift, skew, flat timing and equivalence. Its block GDS (sha256 78a67c40...) and lane GDS
(6640f23a...) equal those of R14 in the working build folder. Commits after 450da58 change records, comments and
documents only.

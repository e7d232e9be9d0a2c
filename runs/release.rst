Release 1.0
===========

Release 1.0 is commit afb9a1d, whose flow is that of layout R11 (commit 0029d6d). A fresh clone of that commit,
with an empty build folder, ran ``make signoff SIGNOFF_CORES=10`` at 8 threads, then ``make handoff`` and
``signoff run --release`` on both levels, in that order. The clone stands outside the working repository, so
the sign-off's lock check had nothing to compare there (N/A); in the working repository it passed on both
levels' whole runs of R11.

make signoff from a clean checkout
----------------------------------

Synthesis, both layouts, the lane's views, both whole sign-offs and the project's own checks took 66 minutes 22
seconds and ended with exit 0. The lane's routed DEF and GDS equal those of R11 in the working build byte for
byte.

::

  PASS  record       16 of 16 items passed
  SIGNOFF PASS ed_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  PASS  levels       1 of 1 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF PASS girona_ed: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The own checks that followed all passed and each rejected its bad case:

============================== ================================================================================
Check                          Result
============================== ================================================================================
Floorplan and scan targets     both levels passed, lane utilization 65.85%
SLVT share                     both levels passed (lane 8.1%, top 2.5%)
Four-state reset               RTL and netlists of both levels, 0 unknown
Event latency                  3 runs, 1,657 events, each written 5 cycles after leaving its lane (limit 6)
Scan flush                     the lane's 3 chains and the block's 30
Clock skew                     SS, FF and TT
Flat timing                    func and shift mode at SS and FF
Equivalence                    both levels equivalent to the RTL
============================== ================================================================================

Hand-off
--------

``make handoff`` on the same clone took 71 seconds and gathered 40 views, 20 a level: GDS, DEF, netlist, one
SPEF for all corners, LEF abstract, pin order, a Liberty view for each of SS, TT and FF in func and shift mode,
the constraints of both modes as resolved on the layout, and those constraints referred to the clock pins at
each corner.

Release runs
------------

::

  PASS  record       16 of 16 items passed
  SIGNOFF PASS ed_lane: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

::

  PASS  slack        37 of 37 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF PASS girona_ed: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lane's release run took about 18 minutes and the block's about 49, at 10 jobs each. Their figures equal those
of the clean checkout's ``make signoff`` above.

Figures against the README
--------------------------

========================================= ======================= =======================
Figure                                    Release run             README (run R11)
========================================= ======================= =======================
Lane setup, func SS                       +30.6 ps                +30.6 ps
Lane hold                                 +10.6 ps                +10.6 ps
Block setup, func SS                      +80.1 ps                +80.1 ps
Block hold                                +11.4 ps                +11.4 ps
Lane die area                             7,631.1 µm²             7,631.1 µm²
Block die area                            141,104.5 µm²           141,104.5 µm²
Lane power, workload                      10.28 mW                10.28 mW
Block power, workload                     265.4 mW                264.6 mW
========================================= ======================= =======================

The block's power in the release run counts each lane at the 10.28 mW of the lane's own run under the same
workload; the README's 264.6 mW counted the lanes at the 10.18 mW of the lane's run before the workload's
bursts on one bin. The record check holds every figure within 2% of ``signoff.csv``.

Not in the release
------------------

The release does not close the items that the README lists as open: one gcell edge over its adjusted capacity
at global route on each level, the lane's clock slew margin (57.7 ps against 60) and the top's drop margin
(1.93% against 2.0%), the surviving mutants, and the block's own views, which no level above has read.

make signoff at the default settings
------------------------------------

A later fresh clone of commit b90801c, whose flow and RTL are release 1.0's, with the locked limits beside it,
ran plain ``make signoff`` at the defaults of that commit (4 sign-off jobs, 8 layout threads). It printed
SIGNOFF PASS ed_lane (28 passed, the lock among them) and SIGNOFF PASS girona_ed (30 passed), and every figure
matched the README: setup +30.6 and +80.1 ps, hold +10.6 and +11.4 ps, die areas 7,631.1 and 141,104.5 um2,
drop 0.45% and 1.93%, power 10.28 and 265.4 mW. make then failed in the block's scan flush, so that run ended
with an error after 130 minutes, against 66 minutes at 10 sign-off jobs.

The simulator's build had compiled a generated file while it was still being written
(``Ved_lane___024root__10.cpp`` cut off at line 2500, "expected unqualified-id at end of input") in the
hierarchical build at 4 jobs. The file was whole afterwards, and a second ``make scan-flush`` in the same folder
passed all 30 chains. The cause lay in the generated makefile of a hierarchical build. Its rule that verilates
the lane names two outputs without grouping them, so a parallel make ran the lane's verilation twice into one
folder, and the top's own verilation started a second compile of the lane beside the outer one. Under load,
one such build read a header of the lane cut off at line 22,920 of 24,861 and failed the same way. Since commit
f4ab9b0 the scan flush verilates once and then compiles with a single make; five builds in fresh folders, one of
them with four busy loops on its cores, passed all 30 chains each, in 111 to 137 s against 93 to 112 s before.
The check still fails when its build does not run.

From commit 3fbea8c on, ``SIGNOFF_CORES`` defaults to the machine's cores, at most 10, rather than 4.

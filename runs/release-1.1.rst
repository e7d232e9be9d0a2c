Release 1.1
===========

Release 1.1 adds GLOBAL_COMMAND to the block's register block by a functional patch on release 1.0's routed
block (layout R12, `Release 1.1 patch <eco.rst>`_). Its lane is release 1.0's. A fresh clone of the release
commit, with an empty build folder and the locked limits beside it, ran plain ``make signoff`` at the default
settings (10 sign-off jobs on this machine, 8 layout threads), then ``make handoff`` and ``signoff run --release``
on both levels, in that order.

A first clean checkout (commit 0fa8035)
---------------------------------------

The first clean checkout, of commit 0fa8035, built both releases' layouts in 8 minutes and signed off the lane
(SIGNOFF PASS ed_lane, 28 passed, the lock among them). The block's sign-off failed one check::

  ERROR frozen       0 of 1 items passed, 0 s
          error run: frozen.start: there is no file build/release-1.0/girona_ed/6_final.def
  SIGNOFF FAIL girona_ed (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

``make layout`` had built release 1.0's routed and repaired database, which the patch starts from, but not
release 1.0's finished block, which the [frozen] check reads as its start; in the working repository that file
stood from earlier builds. Every other check of both levels passed, with the figures of the table below, and the
project's own checks that followed passed too (the run was stopped in the equivalence check's bad case). Commit
c3ee093 has ``make layout`` build release 1.0's finished block as well.

make signoff from a clean checkout (commit c3ee093)
---------------------------------------------------

A fresh clone of commit c3ee093, with an empty build folder and the locked limits beside it, ran plain
``make signoff`` at the default settings. It ended with exit 0 after 1 hour 17 minutes (16.2 GB at most). Its
last 19 minutes, the project's own checks, ran beside the lane's release run below, which started as soon as the
block's sign-off had printed its verdict::

  PASS  lock         2 of 2 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF PASS ed_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  lock         2 of 2 items passed
  PASS  frozen       7 of 7 items passed
          note: placement: frozen.except allows 18 changes
  PASS  equiv        6 of 6 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        2 of 2 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF PASS girona_ed: 31 passed; not applicable: antenna, rebuilt, faults

The lane's GDS is release 1.0's (sha256 68b1a572...), and the block's GDS and DEF equal those of R12 in the
working repository. The project's own checks that followed all passed and each rejected its bad case:

============================== ================================================================================
Check                          Result
============================== ================================================================================
Release 1.0's hashes           release 1.0's rebuilt block and the lane equal release 1.0; release 1.1's block
                               differs
Patched registers' slack       setup at SS +125.9 ps on release 1.0, +101.3 ps on release 1.1; hold at FF
                               +32.3 ps and +119.2 ps
Floorplan and scan targets     both levels passed
SLVT share                     both levels passed (lane 8.1%, top 2.8%)
Four-state reset               RTL and netlists of both levels, 0 unknown
Event latency                  3 runs, 1,657 events, each written 5 cycles after leaving its lane (limit 6)
GLOBAL_COMMAND                 global and workload runs pass on the RTL and fail on release 1.0's register block
Mutant proofs                  lane mutants 5 and 8 and block mutant 90 equal, their bad cases told apart
Scan flush                     the lane's 3 chains and the block's 30
Clock skew                     SS, FF and TT, all eight lane placements
Flat timing                    func and shift mode at SS and FF
Equivalence                    both levels equivalent to the RTL
============================== ================================================================================

Release runs and hand-off
-------------------------

``signoff run --release`` followed on both levels, at 10 jobs each, in the same clone; the block's run read the
lane's release run for its level check::

  PASS  record       16 of 16 items passed
  SIGNOFF PASS ed_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

::

  PASS  frozen       7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF PASS girona_ed: 31 passed; not applicable: antenna, rebuilt, faults

The lane's release run took 16 minutes 50 seconds and the block's 45 minutes 16 seconds. ``make handoff`` then
wrote the block's views and per-corner constraints of R12 and gathered all 40 hand-off views in 43 seconds.

Figures
-------

Both clean checkouts built byte for byte the same layouts and gave the same sign-off figures.

========================================= ======================= =======================
Figure                                    Release 1.0 (R11)       Release 1.1 (R12)
========================================= ======================= =======================
Lane setup / hold slack                   +30.6 / +10.6 ps        the same lane
Block setup / hold slack                  +80.1 / +11.4 ps        +79.8 / +11.4 ps
Block static drop                         1.93%                   1.93%
Lane / block power, workload at TT        10.28 / 265.4 mW        10.37 / 266.1 mW
Block coverage, lines and branches        98.6% / 98.1%           98.6% / 98.1%
Lane coverage, lines and branches         97.6% / 96.7%           97.6% / 96.7%
Lane mutants, all and control             27 of 30, 18 of 20      27 of 30, 20 of 20
Block mutants, all and control            30 of 30, 19 of 20      30 of 30, 19 of 20
Block placed cells                        39,259                  39,574
Bench runs, lane / block                  36 to 72 s              45 to 50 s / 46 to 72 s
========================================= ======================= =======================

The workload of release 1.1 writes GLOBAL_COMMAND, so its power differs from release 1.0's in activity, not in
layout. The mutant survivors are answered in `Mutant survivors <mutants.rst>`_: lane mutants 5 and 8 and block
mutant 90 by proofs, lane mutant 1 by a run outside the sign-off's bench.

After the release
-----------------

Commit 8bf1199 added reset trials around a GLOBAL_COMMAND write to the bench's resets run, which both levels'
benches run (`RTL freeze <rtl_freeze.rst>`_), and commits b91a9f8 and ea8a097 changed only CI
(`CI of release 1.1 <ci.rst>`_). On commit ea8a097, ``make signoff`` in the working build folder, which already
held the layouts of R12 so that make rebuilt none, ended with exit 0 after 45 minutes 14 seconds::

  PASS  bench        16 of 16 items passed, 408 s
  PASS  gatesim      22 of 22 items passed, 434 s
  PASS  mutants      2 of 2 items passed, 528 s
  SIGNOFF PASS ed_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  bench        25 of 25 items passed, 256 s
  PASS  gatesim      24 of 24 items passed, 770 s
  PASS  mutants      2 of 2 items passed, 1600 s
  SIGNOFF PASS girona_ed: 31 passed; not applicable: antenna, rebuilt, faults

Coverage and the mutant counts are as in the table above (lane 97.6% and 96.7%, 27 of 30 and 20 of 20; block
98.6% and 98.1%, 30 of 30 and 19 of 20), with the same survivors. The bench's runs took 34.8 s on the lane and
37.8 s on the block. Every one of the project's own checks passed again and rejected its bad case, ``make
global-command`` now with the resets run as well.

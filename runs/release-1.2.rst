Release 1.2
===========

Release 1.2 puts a clock gate in front of each of the 36 memory clock pins, so that each memory takes a clock
edge only in the cycles in which it reads or writes, and lays the block out anew at release 1.1's outline, pins
and pin order (layout R13, `Release 1.2 layout <release-1.2-layout.rst>`_). Its lane is release 1.0's. A fresh
clone of the release commit b9af714, with an empty build folder and the locked limits beside it, ran plain
``make signoff`` at the default settings (10 sign-off jobs on this machine, 8 layout threads), then ``signoff run
--release`` on both levels and ``make handoff``, in that order.

make signoff from a clean checkout (commit b9af714)
---------------------------------------------------

``make signoff`` ended with exit 0 after 1 hour 16 minutes 54 seconds, with 9.2 GB in the clone at its end. It built
the lane, the new block and releases 1.0 and 1.1 of the block, signed off both levels and ran every one of the
project's own checks::

  PASS  lock         3 of 3 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF PASS ed_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  lock         3 of 3 items passed
  PASS  frozen       4 of 4 items passed
  PASS  power        12 of 12 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        3 of 3 items passed
  PASS  record       16 of 16 items passed
  figures: synth_cells=30049 die_area_um2=1.411e+05 cell_area_um2=6306.3 power_mw=135.48
    setup_slack_ns=0.035919 hold_slack_ns=0.010136
  SIGNOFF PASS girona_ed: 31 passed; not applicable: antenna, rebuilt, faults

The block's GDS and DEF equal those of R13 in the working repository (sha256 87515025... and b7f9e6b4...), and
the lane's GDS is release 1.0's (68b1a572...). The block's whole sign-off took 46 minutes. The project's own
checks that followed all passed, and each rejected its bad cases:

============================== ================================================================================
Check                          Result
============================== ================================================================================
Releases' hashes               releases 1.0 and 1.1, rebuilt, and the lane equal their hashes; the new block's
                               GDS differs from both
Patched registers' slack       setup at SS +125.9 ps on release 1.0, +101.3 ps on release 1.1; hold at FF
                               +32.3 ps and +119.2 ps
Memory timing                  36 memory clock pins; gate enables +97.2 ps setup at SS and +146.2 ps hold at
                               FF, memory inputs +115.5 ps and +43.3 ps; clock slew at most 33.4 ps at SS
Floorplan and scan targets     both levels passed
SLVT share                     both levels passed (lane 8.1%, top 5.6%)
Four-state reset               RTL and netlists of both levels, 0 unknown, 253 clock gates monitored on the block
Event latency                  3 runs, 1,657 events, each written 5 cycles after leaving its lane (limit 6)
Memory activity                1,504 edges and 1,504 accesses over the 36 pins, none in another cycle
GLOBAL_COMMAND                 global, workload and reset runs pass on the RTL and fail on their bad register
                               blocks
Mutant proofs                  lane mutants 5 and 8 equal, their bad cases told apart
Scan flush                     the lane's 3 chains and the block's 30
Clock skew                     SS, FF and TT, all eight lane placements; every memory pin 106.5 to 126.7 ps
                               ahead of its launching registers at SS and 56.5 to 75.5 ps at FF
Flat timing                    func and shift mode at SS and FF
Equivalence                    both levels equivalent to the RTL
============================== ================================================================================

Release runs and hand-off
-------------------------

``signoff run --release`` followed on both levels, at 10 jobs each, in the same clone. The lane's run started
as soon as the block's sign-off above had printed its verdict, beside the project's own checks; the block's
run read the lane's release run for its level check::

  PASS  record       16 of 16 items passed
  SIGNOFF PASS ed_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

::

  PASS  frozen       4 of 4 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  PASS  record       16 of 16 items passed
  SIGNOFF PASS girona_ed: 31 passed; not applicable: antenna, rebuilt, faults

The lane's release run took 13 minutes 41 seconds and the block's 44 minutes 17 seconds. ``make handoff`` then
wrote the block's views and per-corner constraints of R13 and gathered all 40 hand-off views in 1 minute 20
seconds. The clone held 13 GB at the end.

Figures
-------

========================================= ======================= =======================
Figure                                    Release 1.1 (R12)       Release 1.2 (R13)
========================================= ======================= =======================
Lane setup / hold slack                   +30.6 / +10.6 ps        the same lane
Block setup / hold slack                  +79.8 / +11.4 ps        +35.9 / +10.1 ps
Block static drop                         1.93%                   0.72%
Lane / block power, workload at TT        10.37 / 266.1 mW        10.37 / 135.48 mW
Block coverage, lines and branches        98.6% / 98.1%           98.6% / 98.1%
Lane coverage, lines and branches         97.6% / 96.7%           97.6% / 96.7%
Lane mutants, all and control             27 of 30, 20 of 20      27 of 30, 20 of 20
Block mutants, all and control            30 of 30, 19 of 20      29 of 30, 20 of 20
Block synthesized cells                   30,177                  30,049
Bench runs, lane / block                  45 to 50 s / 46 to 72 s 45 to 56 s / 55 to 79 s
========================================= ======================= =======================

The lane's survivors are mutants 1, 5 and 8, answered in `Mutant survivors <mutants.rst>`_ (mutants 5 and 8 by
``make mutant-proofs``, mutant 1 by a run outside the sign-off's bench). The block's survivor is mutant 5, bank
3's interval write gate left open, which writes nothing and changes only power; ``make memory-activity`` rejects
gates left open, and the sign-off's count does not read it. The sign-off's rule set aside release 1.1's block
survivor 90. The lane's RTL check, in every run of it here, notes that 128 of its 15,365 compare points (the
hypothesis units' ``group_errors`` registers) rest on 20,000 random cycles rather than a proof; ``make equiv``
proves the lane's netlist equal to its RTL in full.

Release 1.2 again, on a new build machine
-----------------------------------------

The build machine was replaced by one of the same size (15 cores, 47 GB, Debian 13), with sign-off version 1.6d,
and the build folder started empty. A fresh clone of commit 4a3d52d, whose design, flow and checks are those of
b9af714 (the commits between change records and CI's branches, which were taken back), ran plain ``make signoff``
with an empty HOME and the locked limits beside it. It ended with exit 0 after 1 hour 24 minutes 31 seconds::

  SIGNOFF PASS ed_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  frozen       4 of 4 items passed, 207 s
  PASS  constrained  19 of 19 items passed, 2026 s
  PASS  drc          3 of 3 items passed, 2851 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS girona_ed: 31 passed; not applicable: antenna, rebuilt, faults
  real	84m30.671s
  exit 0

The block's GDS (sha256 87515025...) and the lane's (68b1a572...) equal those above. Every sign-off figure
equals the release run's (block setup +35.9 ps, hold +10.1 ps, power 135.48 mW, drop 0.72%, 30,049 synthesized
cells, mutants 29 of 30 and 20 of 20), and every one of the project's own checks passed and rejected its bad
cases. The figures that the patched-register, memory timing, memory activity and event latency checks printed
equal those of the table above; the skew and flat timing reports were not compared figure by figure. The block's constraint audit ran 26.2 minutes in the functional mode and
30.5 minutes in shift mode, and the block's whole sign-off took 48 minutes.

``signoff run --release`` then passed on both levels in the same clone, the lane's in 15 minutes 55 seconds and
the block's in 45 minutes 46 seconds, and ``make handoff`` gathered the 40 hand-off views in 56 seconds::

  SIGNOFF PASS ed_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  PASS  frozen       4 of 4 items passed, 201 s
  PASS  drc          3 of 3 items passed, 2733 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS girona_ed: 31 passed; not applicable: antenna, rebuilt, faults

Not in that run: the bank side's mutant proof (commit e795d4a), which came later and passed with its two bad
cases in ``make mutant-proofs`` (`Mutant survivors <mutants.rst>`_).

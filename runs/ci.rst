CI of release 1.1
=================

The landing of commit cd8fc27 failed in CI after 816 s. The block's mutant check stopped on a full disk, and the
block's finishing stage, which ran beside it, lost its outputs::

  ERROR mutants      0 of 1 items passed, 810 s
          error run: signoff itself failed (OSError(28, 'No space left on device'))
  SIGNOFF FAIL girona_ed (not signed off): 4 passed; failed: mutants
  make[1]: *** [build/girona_ed/6_final.odb] Deleting file 'build/girona_ed/6_final.spef'

The machine's disk then held 3.6 GB free. Build folders of earlier trials and clean checkouts, outside any
checkout that CI reads, held the rest. Nothing in the design, the flow or the benches was at fault. Those folders
were removed, which left 90 GB free.

Trial of the same commit
------------------------

A fresh clone of cd8fc27, run by ``.ci/run`` with an empty home folder, then passed with exit 0 in 46 minutes
12 seconds, and its checkout grew to 5.2 GB at most. The benches of both levels ended 16 minutes in. The flow's
layouts of both levels and both releases took 9 minutes, and its checks then ran one after another: the floorplan
check, release 1.0's hashes and the early runs of both levels together about 3.5 minutes, the lane's gates 9.5
minutes, the block's gates 24 minutes and equivalence 1.5 minutes. The block's gates are mostly the sign-off's
constraint audit in the functional mode at SS, which ran for 21 minutes in one thread.

Changes
-------

``.ci/run`` prints the free space of the checkout's disk and stops at once below 8 GB, so a full disk reads as
such and not as a failing check (commit b91a9f8). Set to ask for 1,000 GB, it stopped a run as it must.

``make ci-flow`` now runs three branches side by side (commit ea8a097). The lane's early run, its gates and the
block's early run on its netlist start as soon as the lane is routed, beside the block's layout. The block's
gates start once it is routed, and the floorplan check, release 1.0's hashes and equivalence run beside them.
Only that last branch runs make again, so that no two makes rewrite a stage's stamp at once. The checks, and the
conditions on which CI fails, are the same.

Trial of commit ea8a097
-----------------------

A fresh clone of ea8a097, which also holds the bench's new reset trials (commit 8bf1199), passed with exit 0 in
29 minutes 12 seconds, with 89 GB free at the start and at most 5.5 GB in its checkout::

  free space in /var/cache/girona-ed/ci14: 89 GB
  PASS  bench        25 of 25 items passed, 298 s
  PASS  mutants      2 of 2 items passed, 842 s
  PASS  frozen       7 of 7 items passed, 115 s
  PASS  constrained  19 of 19 items passed, 1340 s
  real	29m12.296s

============================== ================== ==================
Part                           cd8fc27            ea8a097
============================== ================== ==================
Whole run                      46 min 12 s        29 min 12 s
Layouts, both levels           9 min              7 min
Block's gates, from its start  24 min             22 min
Benches, both levels           16 min             14 min
Checkout at most               5.2 GB             5.5 GB
============================== ================== ==================

A last trial, of commit 2d44f47 (documents changed since ea8a097), passed with exit 0 in 26 minutes 35 seconds.
The run now sits just under its 30-minute aim, and the block's gates set its length. A busier machine will
take it over.

Release 1.2: trial of commit 3db1821
------------------------------------

For release 1.2 CI also builds release 1.1's block under ``build/release-1.1`` (its [frozen] start and its
hashes) and the new block from its own synthesis, runs the memory activity check in the lane's branch, and runs
the skew script, with each memory's lead and both its bad cases, beside the floorplan check, both releases'
hashes and equivalence. A fresh clone of 3db1821 passed with exit 0 in 31 minutes 11 seconds, with 104 GB free
at the start and at most 6.4 GB in its checkout. That is 1 minute 11 seconds over the 30-minute aim::

  free space in /var/cache/girona-ed/ci16: 104 GB
  release 1.0's views equal release 1.0
  release 1.1's views equal release 1.1
  clock skew at SS passed
  clock skew rejected its bad memory case
  PASS  frozen       4 of 4 items passed, 104 s
  PASS  constrained  19 of 19 items passed, 1510 s
  real	31m11.129s
  exit 0

The lane was routed 1 minute 33 seconds in, the new block 5 minutes 22 seconds in and release 1.1's block 25
seconds after it, when the block's gates started. They took 25 minutes 11 seconds, nearly all of it the
constraint audit (1,510 s against 1,340 s on ea8a097), which sets the run's length. The benches ended 9 and 17
minutes in.

A second attempt ran the block's gates other than [frozen] as soon as the block was routed, [frozen] once
release 1.1's block was built, and the layouts of releases 1.0 and 1.1 at a lower priority (``nice -n 10``), to
start the constraint audit earlier (commit a1b9f85; the trial ran from a clone of the same tree). It passed with
exit 0, but in 34 minutes 50 seconds: the block was routed 6 minutes 16 seconds in, later than before, and the
audit took 1,695 s. The benches ended 11 and 19 minutes in. Commit 8cf1511 took CI back to 3db1821's branches.
The run's length follows the single-threaded audit on the routed block, which grew from 1,340 s (release 1.1)
to 1,510 s and 1,695 s with the new block's 4,833 hold buffers and the machine's load; CI stays over its
30-minute aim.

Release 1.2: a third attempt, on a new machine
----------------------------------------------

The build machine was replaced by one of the same size (15 cores, 47 GB) on Debian 13. Commit 681f016 ran both
benches and the lane's and layout branch's checks at the lowest priority (``renice --priority 19`` in their
recipes), so that the block's layout and its single-threaded constraint audit would not share cores with them.
A fresh clone of the same tree passed with exit 0, but in 43 minutes 58 seconds, with 107 GB free at the start
and 6.2 GB in its checkout at the end::

  free space in /var/cache/girona-ed/ci18: 107 GB
  PASS  mutants      2 of 2 items passed, 1178 s
  PASS  constrained  19 of 19 items passed, 2127 s
  real	43m58.115s
  exit 0

============================================ ============ ============
Point in the run                             3db1821      681f016
============================================ ============ ============
Lane routed                                  1 min 33 s   2 min 14 s
Block routed                                 5 min 22 s   7 min 31 s
Release 1.1's block routed                   5 min 47 s   8 min 9 s
Benches ended, lane and block                9 and 17 min 15.5 and 19.7 min
Block's gates, from their start              25 min 11 s  35 min 31 s
Whole run                                    31 min 11 s  43 min 58 s
============================================ ============ ============

The benches, though they ran last, ended well ahead of the block's gates. The block's constraint audit took
25.6 minutes in the functional mode and 29.3 minutes in shift mode once started, against 26.2 and 30.5 minutes in
the loaded whole sign-off of the same layout on this machine (the clean checkout in `Release 1.2 <release-1.2.rst>`_),
so the audit is not slowed by the load beside it, and the lower priority gained nothing. The audits also started
3 minutes after the block's timing runs had ended, queued at 4 jobs behind the grid and routing checks. Commit
2779e46 took CI back to 3db1821's branches.

On this machine, then, the block is routed 7 to 8 minutes in, the sign-off's own extraction and timing runs take
3 minutes more, and the audit in shift mode takes 29 minutes, so CI cannot end within 30 minutes while it runs the
constraint audit on the routed block. Three attempts (3db1821, a1b9f85 and 681f016) have missed the aim, and it
stays open with its best figure, 31 minutes 11 seconds on 3db1821 on the earlier machine.

A trial of commit fc0c7fe, with CI's branches as on 3db1821, passed with exit 0 in 42 minutes 14 seconds on the
same machine (106 GB free at the start, 6.2 GB in its checkout at the end)::

  free space in /var/cache/girona-ed/ci19: 106 GB
  PASS  mutants      2 of 2 items passed, 1307 s
  PASS  constrained  19 of 19 items passed, 1973 s
  real	42m13.851s
  exit 0

The lane was routed 2 minutes 10 seconds in and the block 8 minutes 26 seconds in. The block's timing runs ended
12 minutes 20 seconds in, and its audits started 15 minutes 7 seconds in and ran 22.8 minutes in the functional
mode and 27.0 minutes in shift mode. The benches ended 13.8 and 21.8 minutes in. This is CI's time on the present
machine, 12 minutes 14 seconds over its aim.

CI of layout R14
----------------

A trial of commit 963f3d2 (layout R14's design and flow, with release 1.0's lane and release 1.2's block now
built in CI's flow branch as well) ran ``.ci/run`` from a fresh clone with an empty HOME and passed with exit 0 in
35 minutes 34 seconds on the present machine (91 GB free at the start, 7.7 GB in its checkout at the end)::

  free space in /var/cache/girona-ed/ci20: 91 GB
  PASS  mutants      2 of 2 items passed, 1120 s
  real	35m33.931s
  exit 0

The lane was routed 2 minutes 17 seconds in, release 1.0's lane 2 minutes 22 seconds in, the block 7 minutes 52
seconds in and release 1.1's block, which the block's gates wait for, 9 minutes in. The block's gates then ran
26.5 minutes, nearly all of it the sign-off's constraint audit (1,582 s), and ended last; the block's bench ended
18.7 minutes in. CI stays 5 minutes 34 seconds over its aim, for the cause given above.

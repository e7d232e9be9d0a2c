RTL freeze
==========

The RTL is frozen at commit 1fc70e9. From here on, a change to ``rtl/`` needs a reason from a report, a
review finding or a failing test, and its commit names that reason.

The last changes before the freeze each came from a failing run. A LANE_COMMAND write of 0x3 lost two
check words because the counter clear came a cycle after the snapshot (the bench's host run, commit
52d5f87). The lanes shifted on a scan clock net of their own, 1,040 ps apart from the top's registers in
flat timing (DR-20, commit 929e8ce). A full lane queue in the ring refused an arrival in the cycle its head
left, and a variable part-select in ed_regs read as zero in the mutant check's RTL (the bench's ring run
and the mutant check, commit 1fc70e9).

Coverage over all ten bench runs, read by the sign-off's coverage check on the testbench revision that was
in the working tree at that time (runs h2-cov-lane and h2-cov-top):

========== ======== ========
Level      Lines    Branches
========== ======== ========
ed_lane    97.6%    96.7%
girona_ed  98.6%    97.8%
========== ======== ========

The outline that the lane area at 66% utilization gives, for the limits:

========== ============== =============== ============
Level      Width (µm)     Height (µm)     Area (µm²)
========== ============== =============== ============
ed_lane    75.600         103.680         7,838.2
girona_ed  705.888        201.960         142,561.1
========== ============== =============== ============

The lane's cell area of 4,842 µm² after routing (run R2) fills 63.3% of its 7,645.8 µm² core. Eight lanes
in a row with 10.368 µm channels and 14.256 µm side margins give the block's width, and the ring's two
stacked memories above the lanes its height, which keeps the outline at 3.50 to 1.

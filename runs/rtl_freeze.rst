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

Release 1.1: GLOBAL_COMMAND
---------------------------

An aggregate bit-error ratio over an 800G port's eight lanes needs the counts of every lane from one core
cycle. LANE_COMMAND snapshots one lane a write, and successive writes lie at least one bridge crossing apart:
in the bench's global run three back-to-back LANE_COMMAND snapshots of lanes 0, 3 and 7 spread over 58 core
cycles, and in the workload eight of them, each followed by its reads, spread over 1,152. Release 1.1 adds
GLOBAL_COMMAND at 0x000C (Interface specification, Register map), which drives the snapshot and clear pulses
of every lane in its mask from the existing command flip-flops in one cycle. This is the one change to the
frozen RTL (commit f03621e), and the layout's functional ECO is being prepared from it as written.

The testbench came first (commits 30118af and 9bd0963). Its global run puts all eight lanes on one
forwarded-clock period and phase, with a different error rate each, so that the lanes check every word in the
same core cycle, and the bench confirms that each line word is captured in one cycle on every lane. A masked
lane's snapshot must then match the model at a stream position shared by all masked lanes, lanes cleared by
one write must count exactly the same bits up to the next common snapshot, and unmasked lanes must keep the
snapshot read before. The run also writes a zero mask, a full mask with bits 8 and 9 at 0, unused bits 31:10
set, a LANE_COMMAND clear just before a global snapshot and a LANE_COMMAND snapshot just after a global 0x3FF.
The workload writes 0x3A5 and later 0x1FF on lanes with clocks of their own, where a snapshot is placed by
the capture cycles of its words and must agree to within three core cycles; the 0x1FF snapshot replaces the
workload's second round of LANE_COMMAND snapshots. Both runs also check that LANE_COMMAND snapshots taken one
lane at a time do not fit one cycle, which shows that the check can fail. The host run's unmapped address
0x000C became 0x004C.

``make global-command`` (commit f9e380b) runs the global and workload runs in the simulator on the RTL and on
release 1.0's register block, kept unchanged as ``rtl/release-1.0/ed_regs.sv`` (commit 4de8fb6). On release 1.0
the masked lanes' snapshot registers keep their earlier values, and each run fails at its first global
snapshot. On commit 9bd0963:

.. code-block:: text

   global command global: passed on the RTL, 1.5 s
   global command workload: passed on the RTL, 1.4 s
   global command global: rtl/release-1.0/ed_regs.sv rejected as expected, 1.3 s, 44 failures, the first: lane 0
     GLOBAL_COMMAND 0x1ff snapshot 1: bits/bit errors/symbol errors expected 52128/0/0, seen 3936/0/0
   global command workload: rtl/release-1.0/ed_regs.sv rejected as expected, 1.5 s, 19 failures, the first:
     lane 0 GLOBAL_COMMAND 0x3a5 snapshot 1: bits/bit errors/symbol errors expected 176832/10/7, seen 75456/5/4

Built by Verilator, which stops at the first failure, with the testbench of commit 30118af, the same runs stop
on release 1.0 at the same checks (global: expected 51840/0/0, seen 3936/0/0; workload: expected 176832/9/7,
seen 75456/2/1). Given ``rtl/ed_regs.sv``
itself as the release, the target fails as it must, with "passed on rtl/ed_regs.sv, which the run must reject"
for both runs.

Sign-off runs with ``--only`` on commit 9bd0963 (top run "final", lane run "final-lane" under
``build/signoff-runs``), against release 1.0 (bench runs on commit b90801c, coverage and mutants as recorded
for R11):

=================================== ========================== ==========================
Check                               Release 1.0                Release 1.1
=================================== ========================== ==========================
girona_ed bench                     PASS, 10 runs              PASS, 11 runs
ed_lane bench                       PASS, 10 runs              PASS, 10 runs
girona_ed coverage, lines           98.6% (R11)                98.6% (1,116 of 1,132)
girona_ed coverage, branches        98.1% (R11)                98.1% (363 of 370)
girona_ed mutants, all              30 of 30 (R11)             30 of 30
girona_ed mutants, control logic    19 of 20 (R11)             18 of 20
Bench runs, one after another       33.8 s                     36.0 s
Global run                          fails                      2.1 s (6 µs simulated)
Workload run                        3.3 s (9 µs)               3.5 s (10 µs)
=================================== ========================== ==========================

The run times were taken with the Verilator builds of both sign-off runs, every run in turn on one pinned core, so
that both columns saw the same load. The sign-off's own figure of all runs swings with the machine's load: on the
block 35.5 s before and 39.4 s on commit 4de8fb6 (runs bench-before and bench), and 51.4 s in run final beside its
coverage build, and on the lane 43, 47 and 35 s for its ten runs. The coverage run leaves 16 lines and 7 branches
uncovered, none of them in the new code; in ed_regs only the state machine's default arm. The two surviving
control mutants are lane 5's gearbox slot select, as before, and ``!search_restart`` stuck at 1 in the decode
enable of lane 2's hypothesis unit 6. That one lets the unit load a word in a restart cycle, which the next seed
word overwrites, and no test was written for it. Whether it was in release 1.0's draw was not checked.

Not checked here: the lane's design file does not run the global test, because the lane is unchanged. No
run asserts a reset while a GLOBAL_COMMAND write is under way; the specification's outcome there rests on the
pulses leaving the same reset flip-flops as LANE_COMMAND's. Gate-level simulation, equivalence and the layout's
ECO were not run on this change.

Resets around a GLOBAL_COMMAND write
------------------------------------

After release 1.1 the bench's resets run gained the missing case (commit 8bf1199), with no change to the RTL.
With lanes 0 and 1 locked and counting, it asserts hresetn in every second hclk cycle of a GLOBAL_COMMAND write
of 0x103, as it already did for LANE_COMMAND writes. After each trial the two lanes' snapshots must both have
changed or both be as before, an OKAY response must come with both, and neither may change in the next 30 hclk
cycles. Both levels' benches run it, since the lane's bench also holds the block's RTL. ``make
global-command`` runs it on the RTL and on a register block generated from the RTL that leaves lane 1 out of
global snapshots, which must fail. The write takes 7 hclk cycles, so the trials fall in cycles 0, 2, 4, 6 and 8.
On that register block the trials in cycles 0 and 2, where the reset ends the write before it reaches the core,
pass, and the others fail::

   global command resets: passed on the RTL, 2.4 s
   global command resets: lane 1 left out of global snapshots rejected as expected, 2.4 s, 3 of 4 failures
     name lane 0 alone, the first: hresetn asserted in cycle 4 of a GLOBAL_COMMAND snapshot of lanes 0 and 1:
     snapshot taken by lane 0 alone

A core reset during a GLOBAL_COMMAND write is not tried. The counters and snapshots are zero after any core
reset, so no port can tell whether the write reached the lanes.

Release 1.2: memory clock gates
-------------------------------

Release 1.1's block power in the workload run at TT is 266.1 mW, and its sign-off's per-instance power gives
118.4 mW to the 16 register files (7.40 mW each, nearly all internal power on rclk and wclk at every edge) and
15.1 mW to the 4 ring memories, whose enables are high in under 1% of the cycles (Design plan, section Release
1.2). Release 1.2 therefore puts a clock gate in front of each of the 36 memory clock pins (commit b808b62), the
second change to the frozen RTL:

- ``ed_memory_clock_gate`` (new, in the top only): an ICGx8DC in LVT, its enable the input AND NOT scan_en,
  its test enable tied low. The lanes' ``ed_clock_gate`` and the lane's RTL do not change.
- ``ed_regfile_64x64`` takes separate read and write clocks; ``ed_ram_256x64`` keeps its one clock.
- ``ed_bank`` gates each file's rclk with the lookup that drives its read enable and its wclk with the write
  event that drives its write enable; ``ed_ring`` gates each memory's clk with its chip enable.

No port, register or function changes, and the interface specification is unchanged. Release 1.1's sources
that changed stand in ``rtl/release-1.1`` and its design file in ``designs/release-1.1``, from which make
rebuilds release 1.1's block.

The testbench and model are locked as they stood after release 1.1 (commit a3f57e6), so power is measured on
the same workload and every run checks, through the model, that no access was lost. On the new RTL the bench
passes every run on both levels. ``make memory-activity`` adds the project's own check: in the workload on the
RTL, each memory clock pin's edges must fall in exactly the core cycles in which its enable is high, counted
from two cycles after the core reset acts::

   memory activity workload: 12759 core cycles
     u_bank_1.u_transition_ram/rclk           76        76     0.60%           0       0
     u_bank_6.u_transition_ram/rclk           86        86     0.67%           0       0
     u_bank_6.u_transition_ram/wclk           56        56     0.44%           0       0
     u_ring.u_ram_0/clk                      106       106     0.83%           0       0
     all pins: 1504 edges, 1504 accesses, 0 edges without an access, 0 accesses without an edge
   memory activity workload: passed

(columns: edges, accesses, activity, edges without an access, accesses without an edge; the read clocks run
at 0.15% to 0.67% of the cycles, the write clocks at 0.05% to 0.44%, the ring's at 0.83%). Its bad cases fail
as they must: with every gate's enable one cycle late the totals are still equal (1,504 edges and accesses)
but 1,192 edges fall in cycles without an access and 1,156 accesses have no edge; with every gate left open,
457,856 edges fall in cycles without an access.

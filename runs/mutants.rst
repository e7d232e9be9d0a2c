Mutant survivors
================

The sign-off's mutant check on release 1.0 left five survivors in the lane's draw (27 of 30 caught over all
modules, 18 of 20 in control logic) and one in the top's. Each is answered below by a bench run that catches
it, or by a proof that no output of the lane can show it. One of them, lane mutant 1, is caught only by a
run too long for the sign-off's runs, and so still survives the check.

====== ====== ================================================ ========================= ==========================
Draw   Number Change                                           Answer                    Result
====== ====== ================================================ ========================= ==========================
lane   1      ``ed_search.sv:187``: bit 15 of the word count   ``+test=long_handover``,  caught, outside the
              in the hand-over window stuck at 0               by name only              sign-off's runs
lane   5      ``ed_sync.sv:13``: ``u_fifo.u_overflow_sync``    proof                     equal under the
              never reset                                                                functional rules
lane   8      ``ed_reset_sync.sv:22``: test_mode stuck at 0 at proof                     equal under any inputs
              pin A of ``u_fifo_reset_sync.u_test_mode_inv``
lane   101    ``ed_search.sv:109``: the previous best never    ``+test=corners``         caught
              picked for ``best_next``
lane   104    ``ed_gearbox.sv:44``: ``take_slot[6]`` stuck at  ``+test=corners``         caught
              1 in every lane
top    110    ``ed_gearbox.sv:44``: ``take_slot[5]`` stuck at  ``+test=corners``         caught
              1 in ``u_lane_5``
====== ====== ================================================ ========================= ==========================

Bench runs
----------

The new ``corners`` run is listed in both design files and holds two directed tests, each with its own
power-on reset.

Dead line, then a clean stream (``dead_line_winner``, mutant 101). With eight hypotheses the search has one
round, so at the decision the previous best still holds its reset value (ineligible, 65,535 errors), and it
is picked only on a tie, when every hypothesis ends its window at that ceiling. The mutant then picks
nothing, which reads as an eligible choice 0 with no errors. The loss run already drives such a dead line
(lane 5, window of 1,024 words), but the line stays dead, so the false winner expired after one hand-over
window without a trace. The new test sends 1,024 dead words on lane 0, then a clean choice-0 stream from
100 words after the window. The design has started again at round 0 and does not lock within the 40 words
checked, while the mutant locks at once::

  lane 0 status: LANE_STATUS 0x1: locked expected 0

Bubbles at every gearbox fill (``full_gearbox``, mutants 104 and 110). Slot 6 holds data only at a fill of
112 symbols and slot 5 at 96 or 112, and a stuck ``take_slot`` corrupts them only when a bubble stops the
output at such a fill. Bubbles come only from bank reads that wait 16 cycles for a cycle without a bin
event. The host run makes two of them, on lane 0, and both mutants survived it. The new test runs lane 5
with its forwarded clock at 988 ps, just below the lane's rate, with an error in every word, and makes ten
bank reads at growing spacing. Each bubble leaves a backlog, so the fill runs through all four values. A
temporary monitor, not committed, counted the fill at each bubble: 4, 2, 2 and 2 bubbles at 112, 96, 80
and 64 symbols when the test runs alone, and 3, 5, 2 and 0 inside the corners run. The corrupted slot
shows in the counts and the events::

  lane 5 snapshot 0: bits/bit errors/symbol errors expected 547392/5695/5695, seen 547392/5744/5734  (mutant 104)
  lane 5 snapshot 0: bits/bit errors/symbol errors expected 547392/5695/5695, seen 547392/5811/5780  (mutant 110)

Long hand-over window (``long_handover``, mutant 1). Bit 15 of the word count matters only with
window_log2 of 16 or more, after a search window of 65,536 words and 32,768 words into a hand-over window
of the same length. The test runs lane 0 at window_log2 16 with an error in every word of the hand-over
window and clean words after it. The design misses the hand-over and searches again. The mutant's count
wraps at 32,768, so its window never ends, and it locks on the first clean word::

  lane 0 status: LANE_STATUS 0x41: locked expected 0

The run needs 131,000 check words, 98 µs of simulated time. It took 37.4 s of CPU on the design (45.5 s in a
later run beside a build) and 49.8 s on the mutant, more than the whole bench's budget of 40 s. It is
therefore in the dispatch by name and not in the design files' plusargs, and the mutant check still counts
mutant 1 as a survivor. Such a long counter is the case that the check's bars allow for.

Proofs
------

``make mutant-proofs`` runs ``tests/mutants/prove_mutant.py``, which builds a miter of the lane's FIFO side
(both clock muxes, the forwarded and FIFO reset synchronizers and ``ed_fifo``, wired as in ``ed_lane``)
against a renamed copy carrying the mutant, and proves with PDR (sby, ``abc pdr``, multiclock) that the
five control outputs of the side stay equal from a start of zeros. Each mutated net fans out only inside
this side, so the rest of the lane sees the same inputs and no lane port can differ. Word contents are tied
to 0, since neither mutant touches the data path. The target also runs two bad cases and fails unless the
proof tells them apart: lane mutant 6, which the bench catches, and the same inverter pin stuck at 1, which
holds the FIFO's core side in reset in functional mode.

================================ ========================== ================== ==========
Mutant                           Assumptions                Result             PDR time
================================ ========================== ================== ==========
5, overflow synchronizer reset   functional rules (below)   equal (PASS)       2.6 s
8, inverter pin A stuck at 0     none, test mode included   equal (PASS)       0.7 s
bad case: lane mutant 6,         functional rules           differ at step 10  under 1 s
``overflow_seen`` inverted
bad case: pin A stuck at 1       none                       differ at step 3   under 1 s
================================ ========================== ================== ==========

Mutant 5. Both sides of the FIFO take the same lane reset, so the overflow toggle is cleared by the first
forwarded edge of every reset, and the unreset synchronizer holds zeros by the time the core side leaves
reset. The proof assumes functional mode (test_mode at 0), at least two edges of each clock while the
lane's reset is asserted (the *Interface specification*, section Resets, asks for running clocks and at
least 20 ns), at most two forwarded rising edges in one core cycle, and reads only of a valid word, as the
gearbox makes them. Without these rules the same job fails with a 33-step trace, so the mutant can be seen
in test mode or with a forwarded clock stopped through a reset, neither of which the specification defines.
A cover run by hand (smtbmc, depth 60) under the same rules reached an overflow pulse after a second reset
had been released, at step 33, so the rules leave reachable the path that the mutant touches.

Mutant 8. The synchronizer's stages are cleared asynchronously by the same pin, so ``stages[1]`` is 1 only
while ``rst_in_n`` is 1, and the mutant's ``stages[1] | rst_in_n & test_mode`` equals the design's output
in both modes. The check's own proof cuts out cell instances, which hid this and left it undecided.

Run time and the mutant check
-----------------------------

Run times, as wall seconds of each run on this machine (15 cores with a load average of 8 to 11 from other
work, so the old runs moved by up to 1.2 s between the two measurements). Before is the bench at the
release's testbench, run by hand in the sign-off's order. After is the sign-off's bench check on this change.

=========== ============= ========== =========
Run         Simulated     Before (s) After (s)
=========== ============= ========== =========
workload    9 µs          3.16       3.19
throughput  5 µs          1.59       1.79
choices     17 µs         4.51       4.66
errors      19 µs         4.89       4.74
clear       9 µs          3.16       2.94
loss        16 µs         4.72       5.92
host        13 µs         3.75       4.66
ring        8 µs          2.39       2.57
resets      17 µs         4.89       5.59
corners     7 µs          (none)     2.28
random      4 µs          1.16       1.10
all         117 / 124 µs  34.2       39.4
=========== ============= ========== =========

The corners run adds 7 µs of simulated time, 6% of the bench.

The sign-off's check on the lane, ``signoff run signoff/ed_lane.toml --only design,bench,mutants`` on commit
932ce50 (later commits change only comments of the testbench), ended SIGNOFF PARTIAL with design, bench
(16 of 16 items, 156 s) and mutants (359 s) passing. The draw is that of release 1.0:

============================== =========== =========== =====================
Draw                           Release 1.0 This change Survivors
============================== =========== =========== =====================
all modules (bar 26 of 30)     27 of 30    27 of 30    1, 5, 8
control logic (bar 14 of 20)   18 of 20    20 of 20    none
============================== =========== =========== =====================

Mutants 101 and 104 are now caught by ``test=corners``. Mutants 5 and 8 still count as survivors, since the
check does not read the project's proofs, and mutant 1 survives because its run is not among the
sign-off's. Top mutant 110 was reproduced by hand on a copy of the RTL with the stuck slot in ``u_lane_5``
alone: ``test=corners`` fails on it and passes on the design. The same run on the top check's own mutated
netlist of release 1.0 fails with ``+signoff_mutant=110``, with the same counts as the copy, and passes with
no mutant on.

Not run: the top's mutant check (mutant 110 was reproduced by hand only), the top's own bench check (the
same testbench and runs as the lane's), gate-level simulation of the new run and the coverage check.

Release 1.1, block draw
-----------------------

Release 1.1 changed the top's register block (GLOBAL_COMMAND), so the block's mutant check draws a new set. The
copy of its working folder read here is from a run made before the corners run was merged. It caught 30 of 31
mutants over all modules (one set aside) and 18 of 20 in control logic, where it found one equivalent and left
two survivors. Mutant 110 is release 1.0's lane 5 gearbox slot again, which the corners run catches. Mutant 90
is new.

====== ================================================= ======================== ==============================
Number Change                                            Answer                   Result
====== ================================================= ======================== ==============================
90     ``ed_search.sv:141``: ``!search_restart`` stuck   proof                    equal under the functional
       at 1 in the decode enable of hypothesis unit 6                             rules
       of ``u_lane_2``
110    ``ed_gearbox.sv:44``: ``take_slot[5]`` stuck at 1 ``+test=corners``        caught (above)
       in ``u_lane_5``
====== ================================================= ======================== ==============================

A unit decodes a word when ``active && !search_restart && used && !frozen``. The mutant lets unit 6 decode
the word of a cycle in which the search restarts, so its decode registers and, one edge later, its loop
registers and error tally differ from the design's. A restart leaves the search in its seed phase, and the
first word it takes there is decoded by every unit as a seed word. That reseeds the expected word from the
decoded word alone, and the loop registers agree again on the edge after it. The stale error tally is
replaced by the first window word before the count reads it, because a window's count starts two cycles
after its first word. With eight units the search has a single round, so the best candidate keeps choice 0
through the seed and window phases, and ``seed_word`` never shows unit 6 there. The mutant therefore cannot
be seen at any port, and no bench run was written for it.

``make mutant-proofs`` now also runs a search side: ``ed_search`` and hypothesis unit 6, wired as in
``ed_checker`` (``tests/mutants/search_side.sv``), against a renamed copy with the mutant. The mutated net
drives only unit 6, and unit 6's outputs go only to the search, so the search's outputs are all that the rest
of the lane sees of the mutant. The miter compares every one of them except unit 6's own decode enable. The
other seven units' outputs, the tracker's loss flag, the configuration, the words and the previous level are
free inputs shared by both sides, which covers any behaviour of the rest of the lane. Registers start at any
value, each side its own, and outputs are compared once two core edges have passed. Two assumptions are made:

* ``scan_en`` is 0. The *Interface specification*, section Test mode, has the chains shift while it is 1,
  and the RTL has no chains.
* The core reset is held over the first two core edges. Section Resets asks for 40 ns with running clocks.

The clock is free, so ``test_mode`` and the clock source play no part. Sby proves the comparison by
k-induction (smtbmc with Yices, multiclock, depth 10) together with nine invariants of the miter, each
asserted and none assumed:

============================================================= =============================================
Invariant                                                     Holds because
============================================================= =============================================
Both searches hold equal registers, the group minima aside    the search reads unit 6 only where both agree
One round and no rerun                                        eight units fill round 0
No check pending in the seed phase                            that phase takes no window word
Seed and window phases: nothing frozen, no round end or       a restart clears them, and they are set only
decision, best choice 0                                       after a window
Unit 6's decode registers differ only in the seed phase       the seed word is decoded by both sides
Its loop registers differ only in the seed phase or on the    the seed flag reseeds both from one word
edge after the seed word, with no count enabled
Its error tally differs only where no count is enabled until  the first window word's loop edge replaces it
a window word refreshes it
The window count differs only before the first count of a     it has no reset, and the first count
window                                                        overwrites it
The group minima differ only until a round end writes them    they have no reset
============================================================= =============================================

The target also runs two bad cases through the same job and fails unless both are told apart: the same term
stuck at 0, so that unit 6 never decodes, and the stuck tally of this draw's mutant 28 (which the errors run
catches), here in every call of ``merge_tally`` in unit 6, so that the unit reseeds on every word.

================================================ ========================== ======================== =========
Run                                              Assumptions                Result                   Time
================================================ ========================== ======================== =========
90, ``!search_restart`` stuck at 1               ``scan_en`` 0, reset over  equal (PASS)             49 s
                                                 two core edges
bad case: the same term stuck at 0               the same                   differ at step 5         6 s
bad case: mutant 28's tally in every call        the same                   differ at step 9         24 s
================================================ ========================== ======================== =========

Both bad cases fail on an invariant about unit 6, not at the outputs, since an output can differ only after a
whole window of at least 16 words. A bounded run by hand on the stuck-at-0 case, with the invariants left out
(abc bmc3, from a start of zeros, an earlier form of the miter), reached an output difference, ``freeze[6]``,
at step 35 after 124 s. A second run by hand added an assertion that the two window counts agree right after
the reset, and it failed at step 3, which shows that the start is free. PDR on the output comparison alone,
the engine that proves the FIFO side, from a start of zeros and with ``scan_en`` free, gave no answer in 10
minutes. The check's own proofs of mutant 90 also ended without one (its PDR log stops at frame 7 after 75 s).

The present bench, all twelve runs of the block's design file with the global and corners runs, was built as
the check builds it, on its own mutated netlist of this draw. With ``+signoff_mutant=90`` every run passes, as
the proof says it must. The same build fails the throughput run with ``+signoff_mutant=0``, a mutant that the
check caught there::

  throughput: lane 7 snapshot 0: bits/bit errors/symbol errors expected 57888/0/0, seen 53952/11240/11240

The bench is unchanged. ``signoff run signoff/girona_ed.toml --only design,bench`` on commit 7e112aa (the
bench's files are the same on this change) passed
design (14 of 14 items) and bench (25 of 25 items, 155 s), and reported 42 s for the runs in all, over the
40 s of its note. The machine was running other proof jobs at the time, and the release 1.1 record has 36.0 s
for the same runs on one pinned core.

Not run: the block's mutant check (45 minutes). It does not read the project's proofs, so it still counts
mutant 90 as a survivor, and with 110 caught by the corners run its control logic count should be 19 of 20,
which no run here confirms.

Release 1.2: the block's mutant 5
---------------------------------

The block's mutant check on release 1.2 leaves one survivor in its draw (29 of 30 caught, control logic 20 of
20): mutant 5, ``u_bank_3.u_interval_write_clock_gate.gate_enable`` stuck at 1 at pin ENA of the gate's ICG, so
that bank 3's interval table takes a write clock edge in every cycle. The memory writes only on an edge with its
write enable high, and that enable is ``write_event``, the same register that opens the gate, so the extra edges
write nothing. The mutant costs power and changes no port, and ``make memory-activity`` rejects it (its bad case
``tests/cases/memory_gate_open.sv``), but the sign-off's count does not read that check.

``make mutant-proofs`` now also runs a bank side (``tests/mutants/bank_side.sv``): one table's ``write_event``
register and its write clock gate, wired as in ``ed_bank``, against a renamed copy with the mutant. The miter
compares the memory's writes, a rising write clock with the write enable high as it stood before the edge, in
every step of a free core clock, from a start of zeros, with ``scan_en`` at 0. Address and data reach the memory
from registers that the mutant does not touch, and the memory model changes only on such a write, so equal
writes keep its contents, and so every output of the bank, equal. The ICG is modelled by its Liberty function
(``latch_posedge_precontrol``, the gated clock being CLK and the enable latched while CLK is low). The target
also runs two bad cases and fails unless both are told apart: the enable stuck at 0, and the gate enabled a cycle
early, by the request before ``write_event``.

============================================ ============================= ================== ======
Run                                          Assumptions                   Result             Time
============================================ ============================= ================== ======
5, the interval write gate's enable at 1     ``scan_en`` 0, zeros at start equal (PASS)       0.7 s
bad case: the enable stuck at 0              the same                      differ at step 3   0.9 s
bad case: the gate enabled a cycle early     the same                      differ at step 3   0.8 s
============================================ ============================= ================== ======

A bounded run by hand (sby bmc, smtbmc with Yices, depth 7, not kept) tied the argument to the memory model
itself: two ``fakeregfile_64x64`` models, both starting at zero, one written on the gated clock with
the gate's enable free to open in any extra cycle and one on the plain clock, with the same write enable,
address and data, read the same data at every step, and a cover run reached a written word read back at step 5.
A PDR run of the whole ``ed_bank`` against its mutant, with both memories, gave no answer in 5 minutes and was
stopped.

The proof holds in functional mode only. In scan shift the design's gate is closed, while the mutant's stays
open and the memory takes a write whenever the shifted ``write_event`` bit is 1. The bin valid bits, which the
core reset clears, mask such a word until the bin is written again, and the bench runs no scan. The sign-off's
count still holds mutant 5 as a survivor, since it does not read the project's proofs.

Lane of layout R14
------------------

The lane's RTL changed in commit 9807739 (the search restarts on an overflow while unlocked, LOCK_THRESHOLD is
compared with the winner of all rounds, a counter clear counts the word of its cycle), so the sign-off's draw of
the lane changed too. Its mutant check on R14 (whole sign-off of the lane at commit 5a82e0e) caught 27 of 30 in
the draw of all logic (one more proved equivalent by the check itself) and 18 of 20 in control logic, both over
their bars (85% and 70%):

====== ======= ============================================================ ========================================================
Number Draw    Change                                                       Answer
====== ======= ============================================================ ========================================================
1      all     bit 15 of ``u_search.word_count`` held at 0 in the           ``+test=long_handover`` fails on it (status locked and
               hand-over window                                             3,936 bits counted where the model is unlocked), and
                                                                            passes on the RTL; 8 s each
5      all     ``u_fifo.u_overflow_sync`` reset stuck inactive              ``make mutant-proofs``: equal under the specification's
                                                                            rules (passed on commit 8a4687e's RTL)
8      all     ``test_mode`` at 0 at the FIFO reset synchronizer's          ``make mutant-proofs``: equal, no assumption (passed)
               bypass
99     control ``idle_cycles != 8'hFF`` stuck at 1 in ``ed_tracker``:       none: equivalent. The count only makes ``timeout``,
               the idle count wraps instead of holding at 255               which acts only while tracking; tracking starts with a
                                                                            hand-over word, which resets the count, and a word
                                                                            resets it in both, so a wrapped count reaches 255 only
                                                                            after 256 idle cycles, as the held count does.
                                                                            Reasoned, not proved
103    control in the final pick of ``u_search.best_next``, a               the bench builds lanes with NUM_HYPOTHESES = 8, one
               finalist never picked                                        round, where the first finalist (the best of earlier
                                                                            rounds) never wins. Modelled as that finalist never
                                                                            picked, the mutant fails ``threshold_change`` of
                                                                            ``make lane-rules`` (lanes at NUM_HYPOTHESES = 2:
                                                                            neither lane locks where the model does) and passes
                                                                            ``+test=choices`` at 8
====== ======= ============================================================ ========================================================

The sign-off's count does not read these answers, and the sign-off's bench cannot build the lanes at
NUM_HYPOTHESES = 2: the simulator it uses takes no parameter of an instance two levels down, which the bench sets
by defparam only in the project's simulator (``+define+LANE_HYPOTHESES``).

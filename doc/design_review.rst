Design review
=============

The requirements and the plan were reviewed in independent readings that
worked concrete cases through the plan step by step and recomputed its
budgets, running no flow, and each finding was shown by a failing case.
DR-1 to DR-16 come from the review of the plan, and DR-17 to DR-19 from a
second review of the same kind that also had the *Interface
specification*. DR-20 was found by the flat timing of the first routed
block and changes the plan's clocking, DR-21 by the static-drop check of the
routed block and DR-22 by the block's sign-off in shift mode; they change the
plan's drop budget and the lane's pins, so they are listed here with the same
columns. DR-23 to DR-25 come from a review of the plan for release 1.1, the
global counter command made by a functional patch on release 1.0's layout.
DR-26 and DR-27 come from a review of the plan for release 1.2, a clock gate
in front of each of the 36 memory clock pins with the block laid out anew,
by one reading across the banks, the ring, the memory wrappers and models,
the kit's clock gate timing tables, the flow's settings and the sign-off's
power, clock and timing checks, running no flow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 30 21

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Advancing the pattern by ``x^96`` modulo the polynomial in its usual
       notation steps the time-reversed sequence. A hypothesis seeded with 31
       correct bits mispredicts 32 to 54 of the next 96, and nothing locks.
       PRBS13 fails alike.
     - serious
     - Advance modulo the reciprocal polynomials, ``x^31 + x^3 + 1`` and
       ``x^13 + x^12 + x^11 + x + 1``.
     - ``+test=choices``, with the advance checked against a bit-serial
       generator for both patterns and every choice locking on a clean
       stream.
   * - DR-2
     - A plain prefix sum in the tracker's precoder adds the previous level
       where it must subtract it. For ``G`` = 1, 0, 0, 2 from carry 0 the line
       carries 1, 3, 1, 1 and the tracker expects 1, 1, 1, 3, so about half of
       all symbols count as errors. A start carry of 0 against a true level of
       1, 2 or 3 fails three locks in four.
     - serious
     - Alternating prefix sum, with the hand-over carrying the hypothesis's
       last received level from the same word as its expected word.
     - ``+test=choices``, with precoded streams from each of the four start
       levels counting no error, and ``+test=errors``, with one symbol error
       per line error.
   * - DR-3
     - Two hits on one bin three cycles apart. The second one's read is taken
       on the edge of the first one's write, the macro does not write
       through, and the first has left the pipeline, so a bin at 1,000 ends
       at 1,001.
     - serious
     - Forward the count from the increment stage, the write stage and the
       last write.
     - ``+test=errors``, with hits on one bin at spacings of 1 to 5 cycles,
       alone and in runs, and a host read on the edge of a write to the same
       bin.
   * - DR-4
     - A bin holds 5,000 and hits arrive in the three cycles before a clear.
       They write 5,001 to 5,003 after the clear and set the valid bit again,
       and a following hit takes the forwarded 5,003.
     - serious
     - The clear also zeroes every count in flight and in the forwarding
       registers, and the *Interface specification*, section Histograms,
       states which events count.
     - ``+test=clear``, with a clear in each cycle of a run of hits on one
       bin.
   * - DR-5
     - One line error on a precoded stream corrupts two decoded symbols, up
       to four bits. With a reseed on two bit errors the hypothesis takes a
       wrong seed when the error lies in the seed bits, and one line error
       then counts as 6.8 bits (PRBS31Q, Gray, precoded).
     - moderate
     - Reseed only on more than four bit errors.
     - ``+test=errors``, with single line errors at every symbol position
       during the search, which still locks on the right choice.
   * - DR-6
     - A reset of lane 3's forwarded side alone while it is locked flushes the
       FIFO. The tracker then runs about 64 symbols out of step and counts
       about 48 false errors in every word until the window ends. An overflow
       does the same, and a stopped forwarded clock leaves the lane showing
       lock with no errors.
     - serious
     - Loss of lock on a flush, an overflow or a set time without words, with the
       cause in the event. The throughput run uses a forwarded period of about
       985 ps, which fills the FIFO without overflow over its window.
     - ``+test=loss``, with each cause on a locked lane and the counts frozen
       at the last good word, and ``+test=throughput``.
   * - DR-7
     - Holding scan_en at 1 in shift mode leaves the scan enable tree untimed,
       and the ASAP7 ICG with its test enable held at 1 passes no edge, so
       the registers behind the clock gates go untimed and unrepaired in
       shift.
     - serious
     - Only test_mode is set by case analysis in shift. scan_en is a timed
       input on scan_clk, and the gates take their test enable from it.
     - The sign-off's ``slack`` check in shift mode, with scan_en timed to
       the clock gates' test enables, on the lane at SS, TT and FF and on the
       top at SS and FF through the lanes' shift views, and its
       ``constrained`` check, with no unconstrained endpoint in shift mode
       (run R9). ``make flat-timing`` in shift mode at SS and FF (runs R5
       and R9).
   * - DR-8
     - An AHB write waits when core_rst_n asserts. The hclk half answers
       ERROR but its request still stands, so the write is performed after the
       reset, and twice if the master retries. With a toggle handshake,
       hresetn alone returns the hclk toggle to 0 and the core half sees a
       request that was never made.
     - serious
     - Both halves are held in reset while either reset is asserted, the
       request is withdrawn before the ERROR, and the core half starts only
       after it has seen the request idle.
     - ``+test=resets``, with each reset asserted in each cycle of a transfer, and
       an access in the first cycle after each reset ends.
   * - DR-9
     - With an over-driven lane or errors in every word there are no
       bubbles, so a host read of a bank never completes and hreadyout stays
       low.
     - moderate
     - After 16 cycles of waiting the bank asks its lane for one bubble on
       ``cmd_bubble``.
     - ``+test=host``, with a bank read that completes within the stated
       bound while bin events come every cycle.
   * - DR-10
     - Beside the keep-out, above lane 7, there were 20 µm, and a bank of two
       macros side by side with its logic between them needs about 31 µm.
       Side margins of 8 µm left rows under 14 µm, which the kit leaves
       without taps.
     - serious
     - Each bank's macros stacked in one column facing east into its logic
       (about 26 µm wide), and 14 µm side margins, which leave 26 µm beside
       the keep-out.
     - ``make check-floorplan`` on the top, which fails on a cell or row in
       the keep-out, on a keep-out open to routing below M6, on a bank
       memory outside the west part of its lane and on a cell with no tap
       within reach (runs R9 and R10).
   * - DR-11
     - From a north-east core_clk pin to lane 0's pin is about 632 µm. On M6
       with LVT repeaters the trunk alone takes about 250 ps at SS, and with
       the port buffer and scan mux 316 ps, against a top share of 270 ps.
     - serious
     - A hand-built balanced trunk on double-width upper-layer wires with
       SLVT repeaters, and a split of about 300 ps in the lane and at most
       350 ps at the top.
     - ``make skew`` at SS, FF and TT (run R9: core_clk 460.7 to 529.5 ps
       from the block pin, 238.4 ps within a lane and 68.8 ps of skew
       across the block). Run R5 read 296 to 311 ps from the block pin to
       the lane pins.
   * - DR-12
     - The forwarded clock passes the port buffer (25 ps), the AO22 scan mux
       (41 ps) and a BUFx24 into 75 fF (51 ps), about 127 ps with wire in
       LVT against 120 ps. Data bits with only a port buffer land about
       100 ps ahead of their clock.
     - serious
     - SLVT for those three cells (about 106 ps), the budget measured from
       the lane's partition pin, and each data bit delayed by like cells.
     - ``make skew`` on all eight lane placements at SS, FF and TT (run R9:
       forwarded insertion 98.1 to 109.0 ps, spread 10.7 ps, data within
       56.4 ps of its clock).
   * - DR-13
     - The reseed loop of state fan-out, four XOR levels, a seven-level
       detect, select fan-out, seed mux and pattern select takes about
       713 ps of the 740.74 ps cycle with the strongest LVT cells, leaving
       28 ps for wires, and 820 ps with small cells.
     - serious
     - Register the expected word and compute both candidate next words
       beside the detect, so that the loop is a flop, XOR, detect, fan-out
       and mux, about 560 ps.
     - The lane's sign-off ``slack`` check at SS, with propagated clocks and
       extracted wires (run R9: +26.5 ps over the whole lane). At placement
       the loop was the lane's worst path (run P3: +27.8 ps).
   * - DR-14
     - The event stream leaves 740.74 - 300 - 22.2 = 418.5 ps inside the
       block, not 440 ps, and AHB-Lite 1,175 ps, not 1,250 ps.
     - moderate
     - The plan's figures are corrected.
     - Top port paths in the sign-off's ``slack`` check and in
       ``make flat-timing`` (run R9).
   * - DR-15
     - The macros' 50 ps hold, 55 ps with the typical-view derate, plus
       8 ps of uncertainty, against a 34 ps clock to output at FF, leaves
       each macro input about 29 ps short. That is about 1,800 delay cells
       that the top's estimate lacks.
     - moderate
     - Tap the macros' clock pins about 40 ps ahead of the bank flip-flops.
     - Top hold at FF in the sign-off's ``slack`` check, +11.6 ps (run R9)
       and +10.7 ps (run R5), with the memories' clock leaves moved two tree
       levels up.
   * - DR-16
     - A gearbox room test that leaves out the same cycle's output refuses a
       word at 80 symbols and falls below 48 symbols a cycle.
     - moderate
     - The room test counts the same cycle's output, so the fill runs 64,
       80, 96, 112 and repeats.
     - ``+test=throughput``, whose ``lane_symbols_per_cycle`` figure must be
       at least 48.
   * - DR-17
     - A dead lane sends a constant level 0, or 2 with precoding. Every
       decoded word is all zeros, the all-zero sequence matches itself after
       a reseed, and the lane locks with no errors.
     - serious
     - An all-zero decoded word counts as fully errored, so it never locks a
       lane and is never a hand-over word.
     - ``+test=loss``, in which constant levels 0 and 2 never lock.
   * - DR-18
     - On a precoded lane, one line error in the last symbol of the
       hand-over word gives the tracker a wrong first carry, and every later
       symbol counts as an error.
     - serious
     - Hand over only from a word that the winner decodes with no bit error,
       after its window.
     - ``+test=loss``, with an error in each symbol of the hand-over word and
       no false errors counted after lock.
   * - DR-19
     - The 418 ps event-stream budget leaves out the core_clk insertion to
       the port registers, so a chip peer clocked at the pin's phase fails
       by that insertion.
     - serious
     - The stream and AHB-Lite budgets are specified against the clock phase
       of the port registers, whose insertion at each corner the hand-off
       constraints give, and the chip clocks its peers at that phase.
     - The block's side by the sign-off's ``slack`` check and
       ``make flat-timing``, which time the AHB-Lite and stream ports from
       the port registers' mean clock arrival on the routed top (runs R9
       and R11). ``make port-insertion`` gives the insertion at SS, TT and
       FF (run R11, in the *Integration notes*, section Port timing) and
       writes the hand-off constraints referred to the clock pins at each
       corner. Not covered: the chip's clocking of its peers, which lies
       outside the block.
   * - DR-20
     - In shift mode the lanes took scan_clk on their own west pins, a net
       that the flow buffered as data with a chain of about 30 BUFx2 cells,
       while the top's registers shifted through the trunk. Flat timing of
       the routed block in shift mode missed hold by 1,040 ps at SS on 1,944
       paths between top and lanes. Unbuffered, that net would still leave
       lanes and top some 300 ps apart.
     - serious
     - The lanes take the output of the top's core clock mux on both clock
       pins, and the trunk starts at that mux under the core_clk pin.
     - ``make flat-timing`` in shift mode at SS and FF (runs R3, R5 and
       R9).
   * - DR-21
     - The block's register files drew their current through one node each,
       and with the top's M7 straps 10.8 µm apart it ran up to 5 µm along
       0.288 µm M6 straps to reach them: 2.19% of drop against the top's
       1.5% after three grids (runs R3 and R5), while the lane used 0.42% of
       its 1.5%.
     - moderate
     - The 3% budget is split 1.0% to the lane and 2.0% to the top, which
       alone feeds the memories, and the memories' own grid carries M7
       straps every 2.7 µm over each memory.
     - The sign-off's ``ir`` check on both levels (run R9). Run R6 checked
       the top without the lanes' power.
   * - DR-22
     - Since DR-20 the block drives the lane's scan_clk pin from the trunk,
       but that pin stayed on the lane's west edge, 90 µm of wire from the
       trunk's tap. The block's sign-off read a 173 ps slew there and
       shift-mode hold into the lanes' configuration pins 4.9 ps short on
       three endpoints (run R8), which the layout's own extraction did not
       show.
     - moderate
     - scan_clk stands beside core_clk at the centre of the lane's north
       edge, on the trunk's short tap.
     - The top's sign-off ``slack`` check in shift mode at SS and FF and
       its ``clocks`` check (runs R9 and R11), and the lane's pin order in
       ``make check-floorplan`` (runs R10 and R11).
   * - DR-23
     - After the scan swap every flop of the block is a scan flop. A spare
       SDFHx1 beside bank 3 with D, SI, SE and CLK tied is an unclocked
       register, which the sign-off's constraint checks reject, and the
       floorplan check fails it as a scan flop on no chain. On a core_clk
       leaf it is a new sink of a tree that the patch must keep.
     - serious
     - Release 1.1 has no spare flip-flops. The spares are a combinational
       mix, inputs tied low, outputs unloaded.
     - The block's whole sign-off with [frozen] on layout R12 (``clocks``,
       ``constrained``, ``sdc`` and ``frozen`` with its clock tree item) and
       ``make check-floorplan`` on R12.
   * - DR-24
     - The cones of cmd_snapshot[7:0] and cmd_clear[7:0] take
       decoded_data[8] and decoded_data[9] to flops beside lane pins up to
       600 µm apart. Copied from the unplaced netlist, a cone has no
       repeaters, and a routed repair that only resizes cells on failing
       paths leaves about 300 µm of M3 (46 fF) on an SDFHx1 output, with a
       slew past 320 ps.
     - serious
     - The patch stage runs design repair and a buffer-inserting setup
       repair on the new and changed nets alone, every released cell held.
     - ``make eco-timing``: the cones' setup at SS and hold at FF before and
       after the patch (run R12, in the ECO record), and the block's
       ``electrical`` and ``slack`` checks on R12.
   * - DR-25
     - Loaded after routing, a whole-design hold repair (53 buffers on R11)
       run again after the patch gives other buffers under other names and
       sites, which the [frozen] placement check reports as moved or removed.
       A router left free moves neighbouring nets and the clock trunk, which
       shifts insertion against the block's 11.4 ps of hold margin while a
       check of the tree's cells still passes.
     - serious
     - The patch goes onto release 1.0's repaired database before fill.
       Released wiring is held while the new and changed nets are routed,
       fill and GDS are made again, and the removed cells are listed under
       the [frozen] exceptions with their reason.
     - The [frozen] check's figures ``cells_moved`` and ``nets_rerouted``,
       ``make skew`` in all eight placements and FF hold in the sign-off
       (run R12, in the ECO record).
   * - DR-26
     - The lanes' clock gate, ICGx1, into a 25 fF memory clock pin with its
       wire gives about 400 ps of transition and 198 ps of delay at SS,
       past the memory's 227 ps table, the 60 ps clock slew limit and nearly
       the 370 ps high phase. The flow lists clock gates as dont_use, so
       repair cannot upsize it, and a one-sink gated net behind the
       hand-built trunk gets no tree.
     - serious
     - The memory gates are ICGx8DC in LVT (about 43 ps of transition into
       27 fF at SS) behind a wrapper of their own in the top,
       ``ed_memory_clock_gate``; the lanes' wrapper is unchanged. Each gate
       stands beside its memory's pin, its output is left to it alone, and
       the four-state check monitors it.
     - The sign-off's ``clocks`` (slew at every memory clock pin) and
       ``electrical`` checks at SS on run R13, and ``make xprop``.
   * - DR-27
     - Release 1.1 clocks the memory pins about 50 ps ahead of the registers
       that drive their inputs, which the memories' 50 ps input hold needs.
       A gate at the pin's old tap adds its own delay (about 23 ps at FF for
       a strong cell) and takes the lead away, and hold repair then faces
       about 1,540 memory inputs.
     - serious
     - The tree builder reads the memories' clock pins with an insertion
       delay of 125 ps and clocks each pin, through its gate, that much
       ahead of the registers; the skew script fails any pin that leads the
       registers launching its inputs by less than 40 ps at SS or FF.
     - ``make skew`` at SS, FF and TT, with each pin's lead, and FF hold in
       the sign-off, with the hold buffer count before and after (run R13,
       in the release 1.2 record).

Interface specification
=======================

Girona-ED checks a PRBS13Q or PRBS31Q pattern on each of eight PAM4 receive
lanes and reports exact bit, bit-error and symbol-error counts, two histograms
per lane and a time-stamped record of events. This page specifies what is seen
at the ports of the block (``girona_ed``) and of its lane partition
(``ed_lane``), and the register file. It is written to be verified from. Where
two requests can meet on one address or resource, the outcome is given, or the
order is stated to be free.

Line format
-----------

Each receive lane delivers one word of 64 PAM4 symbols per rising edge of its
forwarded clock when its valid input is 1. Symbol ``k`` (0 to 63) of a word is
on ``rx_data[2k+1:2k]``, and symbol 0 is the earliest on the line. A symbol is
the level index 0 to 3, 0 being the lowest level. A forwarded clock may stop;
the word captured at its last edge enters the input FIFO only at its next
edge.

The transmitter that the block expects builds its symbols from a PRBS bit
sequence ``b(n)`` as follows.

1. The pattern is PRBS13 with ``b(n) = b(n-1) ^ b(n-2) ^ b(n-12) ^ b(n-13)``,
   or PRBS31 with ``b(n) = b(n-28) ^ b(n-31)``. The pattern is chosen by
   configuration, and is not searched.
2. Symbol ``j`` takes the bit pair ``b(2j)``, ``b(2j+1)``. With MSB-first
   order, ``b(2j)`` is the MSB of the pair; with LSB-first order, ``b(2j)`` is
   the LSB.
3. With Gray coding, the pair maps to a level as 00 to 0, 01 to 1, 11 to 2
   and 10 to 3 (MSB first in each pair). Without it, the pair is the binary
   level.
4. With precoding, the line level is ``P(j) = (G(j) - P(j-1)) mod 4``, where
   ``G(j)`` is the level from step 3 and ``P(j-1)`` the previous line level.
   The transmitter's initial ``P`` is arbitrary. Without precoding, the line
   level is ``G(j)``.

The three choices of steps 2 to 4 form the coding choice ``c``, 0 to 7:
bit 2 is Gray coding, bit 1 is precoding and bit 0 is LSB-first order.

The block checks 48 symbols (96 pattern bits) per core cycle. The lane's
gearbox cuts the stream of 64-symbol words into check words of 48 symbols
without loss or reordering.

Lock
----

A lane is unlocked after reset, after its configuration is written and after
every loss of lock. While it is enabled and unlocked, it searches.

Decoding. Under choice ``c``, received levels ``R(0..47)`` of a check word
decode to 96 pattern bits. With precoding, ``G(j) = (R(j) + R(j-1)) mod 4``,
where ``R(-1)`` is the last level of the previous check word. Gray decoding
and the bit order then undo steps 3 and 2.

Hypotheses. The search evaluates all eight choices. Each hypothesis unit
holds a 96-bit expected word and compares it with the decoded word of each
check word. The bit errors of a word are the differing bits, except that an
all-zero decoded word counts 96 errors whatever the expected word is, because
neither pattern holds 96 zeros in a row and a dead line must never lock. A
word with more than four bit errors reseeds the hypothesis: its next expected
word is the 96 bits that the pattern's recurrence gives after the decoded
word's last 13 (PRBS13) or 31 (PRBS31) bits. Any other word advances it: the
next expected word is the 96 bits that follow the expected word. One line
error gives at most four decoded bit errors, so it never reseeds.

Rounds and windows. With ``NUM_HYPOTHESES`` units (2 to 8; the block uses 8),
the eight choices are tried in ``ceil(8 / NUM_HYPOTHESES)`` rounds; in round
``r`` unit ``i`` tries choice ``r * NUM_HYPOTHESES + i``, and a unit whose
choice would be 8 or more is idle. A round lasts one seed word, which is not
counted and always reseeds, and then one window of ``2^window_log2`` check
words, over which each unit counts its bit errors (saturating at 65,535).
``LOCK_THRESHOLD`` is read when the last round ends. When the last round
ends, the winner is the choice with the fewest window errors that is below
``LOCK_THRESHOLD``, the lowest choice on a tie. With no winner, the search
starts again at round 0 within 16 core cycles; words in between are not
searched.

Hand-over. If the winner's round is not the round just ended, that round runs
again within 16 core cycles; words in between are not searched. The lane
locks on the first check word, after the winner's window, that the winner's
unit decodes with no bit error (so not all-zero). That word is the hand-over
word, and is not counted. If no such word comes within one window, the search
starts again at round 0 within 16 core cycles; words in between are not
searched. The tracking checker takes the choice, the expected word that
follows the hand-over word, and the last received level of the hand-over
word.

The outcome of a search does not depend on ``NUM_HYPOTHESES``; only the time
to lock does.

Tracking and counting
---------------------

While locked, the lane generates the pattern from the hand-over state without
reseeding. For every check word it maps the expected bits to levels with the
locked order and Gray setting, and, with precoding, precodes them:
``E(j) = (G(j) - E(j-1)) mod 4``, with ``E(-1)`` the hand-over level for the
first word and the last expected level of the previous word after it. It then
compares ``E(j)`` with ``R(j)``.

- A symbol error is a symbol with ``R(j) != E(j)``. One line error is one
  symbol error, precoded or not.
- The bit errors of a symbol are the differing bits of the two levels' bit
  pairs, read through the inverse Gray map when Gray coding is locked, so 0
  to 2 per symbol.
- Every checked word adds 96 to the bit count.

The three counters are 64 bits wide and wrap. They count from the first
check word after the hand-over word until loss of lock, and hold their values
while unlocked.

Transition bin. For the first errored symbol ``j`` of a check word, the
transition bin is ``{E(j-1), E(j), R(j)}`` (6 bits, ``E(j-1)`` in bits 5:4),
where ``E(-1)`` is the last expected level of the previous word.

Interval bin. The distance ``d`` of the first errored symbol of a word is the
number of symbols from the previous errored symbol (any symbol, not only a
word's first) to it, so 1 for errors in adjacent symbols. For the first error
after lock, ``d`` counts from the first symbol after the hand-over word, plus
one. The interval bin is ``floor(log2(d))``, limited to 63.

Loss of lock. The lane leaves lock, stops counting and reports the cause, at
the first of:

===== =========== ===================================================================
Cause Name        Condition
===== =========== ===================================================================
0     errors      a window of check words, counted from lock, has more bit errors
                  than ``UNLOCK_THRESHOLD``
1     flush       the lane's input FIFO is flushed, by a forwarded-side reset
2     overflow    a word arrives at a full input FIFO
3     timeout     no check word for 256 consecutive core cycles
4     restart     ``LANE_CONFIG`` is written, or a restart command is given
===== =========== ===================================================================

Cause 0 is taken at the first check word that takes the window's count past
``UNLOCK_THRESHOLD``, which is read at lock and at the start of each window.
Clearing ``enable`` while locked is cause 4. When causes meet in one cycle,
the event gives the lowest cause number. Counts are frozen at the last check
word before the cause, which is never counted, and a later lock counts on
from them; only a clear command zeroes them.

After a loss of lock, and after a flush or an overflow while unlocked, the
search starts again at round 0 within 16 core cycles, if the lane is enabled.
Words in between are not searched. A flush while the core domain itself is
in reset gives no event.

Events
------

A lane issues at most one event per core cycle. A bin event is issued for
every check word with at least one symbol error. A bin event leaves the lane
13 to 15 core cycles after the capture edge of the last forwarded word of its
check word, while the input FIFO holds no backlog. Lock and loss-of-lock
events mark those changes. An overflow event reports an overflow while
unlocked, one overflow event for each word dropped while unlocked (when
locked, an overflow is a loss of lock with cause 2). Events of a lane keep
their order everywhere.

The event record is 64 bits, and is the format of the capture ring and the
event stream.

======= ====================================================================================
Bits    Field
======= ====================================================================================
63:62   kind: 0 bin, 1 lock, 2 loss of lock, 3 overflow
61:59   lane
58:53   bin: transition bin; for lock the choice, for loss of lock the cause, 0 for overflow
52:47   interval bin (bin events), else 0
46:41   position of the first errored symbol, 0 to 47 (bin events), else 0
40:0    time stamp, the core cycle count at which the event reached the top
======= ====================================================================================

Histograms
----------

Each lane has two histograms of 64 bins with 64-bit counts: the transition
histogram and the interval histogram. Each bin event adds one to its
transition bin and one to its interval bin. Hits on one bin in consecutive
cycles, or at any spacing, count exactly.

- A host read of a bin returns its count including every event that reached
  the bank before the read. An event in the same cycle as the read's turn is
  counted after the read.
- A histogram clear zeroes both histograms of a lane at once. Events that
  reached the bank's input in the cycle of the clear or earlier are not
  counted; events that reach it in any later cycle are.
- A host read whose turn falls in the cycle of a clear, or earlier, returns
  the count before the clear.
- A host read waits for a cycle in which the lane sends no bin event (lock,
  loss-of-lock and overflow events leave the cycle free). After 16
  cycles of waiting, the bank asks the lane for one cycle without a word, so
  a read completes within 40 core cycles of reaching the bank whatever the
  traffic.

Capture ring and event stream
-----------------------------

Events of all lanes enter the capture ring, at most one per core cycle,
taken round-robin from a two-entry queue per lane. An event that finds its
lane's queue full, with no entry leaving it in the same cycle, is dropped and
counted in that lane's drop counter (``RING_DROPS_n``, saturating at 65,535).
One lane alone loses no event while the ring has room.

Stream mode (``CONTROL.stream_enable`` = 1). The ring is a FIFO of 1,024
records ahead of the event stream. Records leave on ``stream_data`` in the
order they entered the ring. When the ring is full, the queues fill and
events are dropped.

Capture mode (``CONTROL.stream_enable`` = 0). The ring is a circular buffer:
each record is written at the write pointer, which then advances and wraps,
overwriting the oldest record. An arm command clears the trigger and starts
capture. The trigger is the first record, after arming, whose kind is set in
``RING_CONTROL.trigger_kinds`` and whose lane is set in
``RING_CONTROL.trigger_lanes``; after a trigger command, the trigger is the
next record written, whatever its kind and lane. After a trigger command
``RING_STATUS.triggered`` is 1 at once, and the trigger index names the next
record to be written. After the trigger record is written,
``RING_CONTROL.post_trigger`` more records are written and the ring freezes
until the next arm command. Reset and a mode change arm the ring.
``RING_STATUS`` gives the write pointer, and the trigger record's index.

A host read of ring entry ``i`` returns its stored record. A read that meets
a write to the same memory waits; a read of the entry being written returns
the new record. The mode must only be changed while no events arrive, and
changing it empties the arrival registers, queues and ring, and clears the
trigger; drop counters and the time count keep their values. A mode change
leaves the stream port's two-entry buffer, whose records still leave on the
stream. In stream mode
ring reads return undefined data. Arm and trigger commands are ignored in
stream mode; both in one write arm and then trigger. While the ring is frozen,
arriving records are discarded without counting as drops.

The stream port is valid/ready on ``core_clk``. A record is transferred on a
rising edge with ``stream_valid`` and ``stream_ready`` both 1.
``stream_valid`` stays 1 and ``stream_data`` stays unchanged until the
transfer. ``stream_data``, ``stream_valid`` are driven from flip-flops, and
``stream_ready`` goes straight into a flip-flop.

Block ports
-----------

================== ===== ======== =============================================================
Port               Dir   Clock    Description
================== ===== ======== =============================================================
fwd_clk_N          in    own      forwarded clock of lane N (N = 0 to 7), 830.08 MHz
fwd_rst_n_N        in    async    reset of lane N's forwarded domain, active low
rx_data_N[127:0]   in    fwd_clk  receive word of lane N
rx_valid_N         in    fwd_clk  word valid of lane N
core_clk           in    own      core clock, 1.35 GHz
core_rst_n         in    async    core domain reset, active low
hclk               in    own      AHB-Lite clock, 400 MHz
hresetn            in    async    AHB-Lite reset, active low
hsel               in    hclk     slave select
haddr[15:0]        in    hclk     byte address within the block's 64 KB window
htrans[1:0]        in    hclk     transfer type
hwrite             in    hclk     write transfer
hsize[2:0]         in    hclk     transfer size
hwdata[31:0]       in    hclk     write data
hready             in    hclk     previous transfer complete
hrdata[31:0]       out   hclk     read data
hreadyout          out   hclk     transfer complete
hresp              out   hclk     1 for ERROR
stream_data[63:0]  out   core_clk event record
stream_valid       out   core_clk record valid
stream_ready       in    core_clk sink ready
scan_clk           in    own      scan shift clock, 100 MHz, test only
scan_en            in    scan_clk scan enable
test_mode          in    static   1 selects scan_clk for every domain and bypasses reset synchronizers
scan_in[29:0]      in    scan_clk chain inputs
scan_out[29:0]     out   scan_clk chain outputs
================== ===== ======== =============================================================

Scan chains: chains ``3N`` to ``3N+2`` belong to lane N (``3N`` its forwarded
domain, the others its core domain); chains 24 to 28 are the top's core
domain and chain 29 its AHB domain.

The receive port of each lane is timed at the pin: ``rx_data_N`` and
``rx_valid_N`` change 150 ps to 480 ps after ``fwd_clk_N`` rises, and are
captured on the next rising edge. The AHB-Lite and event-stream budgets are
given against the clock phase of the block's port registers, not against the
clock pin. The peer registers of the chip must be clocked at that phase,
whose insertion delay at each corner is given with the hand-off constraints
(see the integration notes).

AHB-Lite transfers
------------------

The slave serves 32-bit transfers (``hsize`` = 2) at word-aligned
addresses, and treats SEQ like NONSEQ. A transfer of another size, or to a misaligned address, gets an
ERROR response and has no effect. A transfer to an address that the map
below does not name reads 0 and ignores writes. Each accepted transfer takes
wait states while it crosses to the core domain and back; it is performed
exactly once.

While the core domain is in reset, or until both halves of the register
bridge are out of reset after either reset, every transfer gets an ERROR
response and has no effect. A transfer under way when ``core_rst_n`` asserts
gets an ERROR response and has had its effect or none, or, if the core domain
had already performed it, may end with OKAY. A transfer under way
when ``hresetn`` asserts is ended by the reset; it has had its effect or none
and is never performed later. A transfer may start in the first ``hclk``
cycle after ``hresetn`` or ``core_rst_n`` rises; it gets either an ERROR
response and no effect, or wait states and then its effect, and never an
OKAY without its effect.

Register map
------------

All registers are 32 bits. RW registers read back what was written; WO
registers read 0. Bits outside the fields read 0 and ignore writes. A 64-bit value is read as a low word at the lower address
and a high word 4 bytes above.

Global registers.

======== ============== ==== ======= ===============================================================
Address  Name           Type Reset   Fields
======== ============== ==== ======= ===============================================================
0x0000   ID             RO   see     0x47454430
0x0004   CONTROL        RW   0       bit 0 stream_enable
0x0008   STATUS         RO   0       bits 7:0 locked, one bit a lane
0x000C   GLOBAL_COMMAND WO           bits 7:0 lane mask, one bit a lane, bit 8 snapshot, bit 9 clear
                                     counters
0x0010   RING_CONTROL   RW   0       bits 7:0 trigger_lanes, bits 11:8 trigger_kinds (bit k for
                                     kind k), bits 25:16 post_trigger
0x0014   RING_COMMAND   WO           bit 0 arm, bit 1 trigger
0x0018   RING_STATUS    RO   0       bit 0 triggered, bit 1 frozen, bits 11:2 trigger index,
                                     bits 25:16 write pointer
0x0020   RING_DROPS_n   RO   0       drop counter of lane n at 0x0020 + 4n, bits 15:0
0x0040   TIME           RO   0       low word of the 41-bit core cycle count; reading it holds the
                                     high word
0x0044   TIME_HIGH      RO   0       high word held by the last read of TIME
======== ============== ==== ======= ===============================================================

Lane registers, at 0x0100 + 0x40 x N for lane N.

======== ================ ==== ======= ==============================================================
Offset   Name             Type Reset   Fields
======== ================ ==== ======= ==============================================================
0x00     LANE_CONFIG      RW   0x0A2   bit 0 enable, bit 1 pattern (0 PRBS13Q, 1 PRBS31Q),
                                       bits 8:4 window_log2 (4 to 20; others read back as written
                                       and act as the nearer bound)
0x04     LOCK_THRESHOLD   RW   16      bits 15:0
0x08     UNLOCK_THRESHOLD RW   4096    bits 15:0
0x0C     LANE_COMMAND     WO           bit 0 snapshot, bit 1 clear counters, bit 2 clear
                                       histograms, bit 3 restart
0x10     LANE_STATUS      RO   0       bit 0 locked, bits 6:4 locked choice
0x18     BIT_COUNT        RO   0       64-bit snapshot of the bit count (0x18 low, 0x1C high)
0x20     BIT_ERRORS       RO   0       64-bit snapshot of the bit errors (0x20 low, 0x24 high)
0x28     SYMBOL_ERRORS    RO   0       64-bit snapshot of the symbol errors (0x28 low, 0x2C high)
======== ================ ==== ======= ==============================================================

- A snapshot command copies the three live counters on one edge into the
  snapshot registers, so the three values always belong to the same set of
  words. They are read at leisure until the next snapshot.
- A clear-counters command zeroes the three live counters. A check word
  counted in the clear's cycle is counted after the clear.
- A write to LANE_CONFIG while locked is a loss of lock with cause 4, and
  the new setting applies to the search that follows. Threshold writes take
  effect at the next window boundary and do not drop lock.
- The bits of one LANE_COMMAND write act in the order snapshot, clear
  counters, so a write of 0x3 reads out the counts and then zeroes them.

A GLOBAL_COMMAND write gives every lane whose mask bit is 1 a snapshot
command if bit 8 is 1 and a clear-counters command if bit 9 is 1, the
commands of LANE_COMMAND bits 0 and 1, and it gives them to all these lanes
on the same core clock edge. Each lane takes them with the latency of a
LANE_COMMAND write. The snapshots of the masked lanes therefore hold the
counts of one and the same core cycle, which an aggregate bit-error ratio
over the lanes of a port needs, and a write of 0x3FF reads out and restarts
the counts of all eight lanes together. The two bits act in the order
snapshot, clear counters, as in LANE_COMMAND. Lanes outside the mask keep
their snapshots and counts.

A write with a zero mask, or with bits 8 and 9 both 0, has no effect. Bits
31:10 are ignored. Histogram clear and restart have no global form and are
given by LANE_COMMAND alone.

Host writes are performed one at a time and in order, so a LANE_COMMAND
write just before or after a GLOBAL_COMMAND write acts on a core cycle of its
own. A lane cleared by LANE_COMMAND before a global snapshot shows in that
snapshot only the words counted after its clear, and a LANE_COMMAND snapshot
after a global clear holds only the words counted after the global clear. A
GLOBAL_COMMAND write under way when a reset asserts acts on all of its
masked lanes or on none. A core reset cancels the commands of any write that
have not yet reached the lanes, and the counters and snapshots are zero after
it in any case.

Histogram bins, at 0x8000 + 0x800 x N + 0x400 x T + 8 x bin, for lane N and
table T (0 transition, 1 interval). A read of the low word fetches the 64-bit
count and holds its high word, which a read 4 bytes above returns. Writes are
ignored.

Ring entries, at 0x4000 + 8 x i for entry i (0 to 1,023). The low word read
fetches the record and holds its high word, as for bins.

The held high word of TIME, bins and ring entries is one register per kind;
a read of a low word of the same kind replaces it.

Resets
------

Each reset is asserted asynchronously and released synchronously in its own
domain. The clocks of the domains that a reset clears must run while it is
asserted.

=========== ================ ================================================================
Reset       Minimum length   Effect of this reset alone
=========== ================ ================================================================
core_rst_n  40 ns            The core domain of the top and of every lane returns to its reset
                             state: registers to their reset values, counters, histograms' valid
                             bits, ring and stream emptied, every lane unlocked and disabled.
                             Every lane's input FIFO is flushed. AHB transfers get ERROR until
                             the domain is out of reset and the bridge has resynchronized.
hresetn     40 ns            The AHB slave and both halves of the register bridge return to
                             idle. Core registers, counters and histograms keep their values.
fwd_rst_n_N 20 ns            Lane N's capture registers, input FIFO and gearbox are flushed. A
                             locked lane N loses lock with cause 1. Other lanes are unaffected.
=========== ================ ================================================================

While any reset is asserted, the port behind it accepts nothing: a lane
drops words while its forwarded side or the core domain is in reset,
``stream_valid`` is 0 from the first ``core_clk`` edge after ``core_rst_n``
asserts, and any transfer while the core domain is in reset gets the
two-cycle ERROR response. A lane keeps the words captured from the fourth
rising edge of ``fwd_clk_N`` after the later of ``fwd_rst_n_N`` and
``core_rst_n`` rises; words captured before it may be dropped. The first
AHB transfer after any reset ends is served normally once both halves of the
bridge are out of reset.

Test mode
---------

With ``test_mode`` at 1, every domain is clocked by ``scan_clk`` and the reset
synchronizers pass their reset pins directly. With ``scan_en`` at 1, the
scan chains shift on ``scan_clk``. The chains are stitched in layout and
invert between flip-flops. ``test_mode`` must be 0 for the functions above.

Lane partition ports
--------------------

``ed_lane`` is hardened once and placed eight times in orientation R0.
Every output comes from a flip-flop and every input goes into a flip-flop.

==================== ===== ========= ===========================================================
Port                 Dir   Clock     Description
==================== ===== ========= ===========================================================
fwd_clk              in    own       forwarded clock
fwd_rst_n            in    async     forwarded-domain reset
rx_data[127:0]       in    fwd_clk   receive word
rx_valid             in    fwd_clk   word valid
core_clk             in    own       core clock
core_rst_n           in    async     core-domain reset
cfg_enable           in    core_clk  LANE_CONFIG.enable
cfg_pattern          in    core_clk  LANE_CONFIG.pattern
cfg_window_log2[4:0] in    core_clk  LANE_CONFIG.window_log2
cfg_lock_threshold   in    core_clk  [15:0] LOCK_THRESHOLD
cfg_unlock_threshold in    core_clk  [15:0] UNLOCK_THRESHOLD
cmd_restart          in    core_clk  one-cycle pulse: restart (cause 4 if locked)
cmd_snapshot         in    core_clk  one-cycle pulse: copy the counters into the snapshot
cmd_clear            in    core_clk  one-cycle pulse: zero the live counters; a check word of that cycle is
                                     counted after the clear
cmd_bubble           in    core_clk  one-cycle pulse: withhold one check word for one cycle
cmd_read_select[1:0] in    core_clk  snapshot on status_count: 0 bits, 1 bit errors, 2 symbol
                                     errors, 3 reads 0
status_locked        out   core_clk  locked
status_choice[2:0]   out   core_clk  locked choice
status_count[63:0]   out   core_clk  selected snapshot, two cycles after cmd_read_select
event_valid          out   core_clk  event in this cycle
event_kind[1:0]      out   core_clk  event kind, as in the record
event_bin[5:0]       out   core_clk  bin, choice or cause, as in the record
event_interval[5:0]  out   core_clk  interval bin, 0 for other kinds
event_position[5:0]  out   core_clk  first errored symbol, 0 for other kinds
scan_clk             in    own       scan shift clock
scan_en              in    scan_clk  scan enable
test_mode            in    static    test mode
scan_in[2:0]         in    scan_clk  chain 0 forwarded domain, chains 1 and 2 core domain
scan_out[2:0]        out   scan_clk  chain outputs
==================== ===== ========= ===========================================================

The ``cfg_`` inputs are levels; a change of ``cfg_pattern`` or
``cfg_window_log2`` comes with ``cmd_restart``, as a LANE_CONFIG write gives
it.

A bubble withholds one check word for one cycle: the lane issues no check
word, and so no event, in one core cycle between 2 and 6 cycles after the
pulse, and the input FIFO keeps the words that arrive meanwhile.

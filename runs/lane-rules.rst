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

- First dropped word at 985 ps. A test in the copy started all eight lanes at a forwarded period of 985 ps, as
  the throughput run does, three core cycles apart, and printed the core cycle of each lane's first overflow
  pulse (``u_fifo.overflow``) after its line started. Each lane dropped its first word 2,961 core cycles after
  its start, in each of three runs (seeds 1, 2 and 3). The throughput run's window lies about 600 to 2,600 core
  cycles after each lane's start, before that drop (*Design plan*, section Throughput figure).
- Bin event latency. A test in the copy planted one symbol error in each of 40 check words of lane 0 at the line
  rate, seven words apart, and took the core cycle in which each bin event left the lane (``event_valid`` at
  the lane's port) against the bench's capture cycle of the last forwarded word of that check word: 8 events
  took 13 cycles, 27 took 14 and 5 took 15 (*Interface specification*, section Events).

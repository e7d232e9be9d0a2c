Top register file reads (P2, P3)
================================

P2 registered the banks' read data before the lane select. The top still missed by 560.7 ps, now on the
functional timing of the scan ports, and by 287 ps on the read path:

::

  Startpoint: u_regs.decoded_lane[2]$_DFFE_PP_
  Endpoint: u_regs.access_read_data[7]$_DFFE_PP_
  ... 11 rebuffers and an OA332 select spread over the die ...
                             -287.0   slack (VIOLATED)

The select and its 512 registered inputs were spread over the whole die, so the decoded lane number fanned out
across it and the mux came back. P3 changed three things together:

- Each lane's word (configuration, status or snapshot half) is picked into a register of its own by a
  registered one-hot select, and the eight are merged by an OR in the next cycle. Lane writes reach the
  configuration registers as a registered one-hot strobe with its data. Reads take two to three more core
  cycles, which the AHB wait states absorb.
- In functional mode the scan ports keep their delays and hold checks, and their setup is bounded to three core
  cycles, since no tester is attached then. Shift mode times them against scan_clk.
- Placement runs setup repair after legalization, because repair_design had buffered the long wires for slew
  only (write data to lane 7's configuration registers missed by 46.6 ps before it).

=========== =========== ========== ==========
Level       Figure      P2         P3
=========== =========== ========== ==========
girona_ed   WNS (ps)    -560.7     +46.4
girona_ed   TNS (ps)    -9,505.1   0
girona_ed   hold (ps)   not read   +34.9
ed_lane     WNS (ps)    +3.0       +27.8
ed_lane     hold (ps)   not read   +31.0
=========== =========== ========== ==========

With P3 the early sign-off (``signoff run --early`` on each placed DEF) gave SIGNOFF PARTIAL on both levels with
every judged item passing, and the floorplan check passed on both levels and failed on its bad case. Not run on
P3: clock trees, routing and any slack with propagated clocks. The hold figures use ideal clocks and so say
little yet.

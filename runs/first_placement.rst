First placement (P1)
====================

The first full synthesis gave 30,001 cells for ``ed_lane`` at ``NUM_HYPOTHESES`` = 8 (5,084 registers,
4,214.7 um2) and 28,497 standard cells for the top's own logic. Eight is the top of the accepted range and the
lane still lies below the 37,000-cell estimate, so the sizing parameter stays at 8. The lane die was set to
75.6 x 103.68 um from that area, 7% for the scan flops and 10% for the tree and repair at 66% utilization, and
widened from 72 um so that the 3.5 to 1 top has room above the lanes for the ring's stacked memories. The top
outline follows as 705.9 x 202.0 um.

The lane placed with +8.8 ps at SS. Its worst path ends in a hypothesis' window error count, and the reseed
loop met with margin.

The top missed by 582 ps. The report's worst paths were:

::

  scan_out[22] (output)                 644.44 1226.42 -581.98 (VIOLATED)
  u_lane_0/core_rst_n (ed_lane)         869.88 1057.45 -187.57 (VIOLATED)
  u_regs.access_read_data[5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  694.22  905.78 -211.57 (VIOLATED)

Diagnosis. The lanes' scan outputs run from each lane's east edge to the west-edge test ports, up to 700 um, and
were held to one core cycle in functional mode, where nothing samples them. The raw core reset crosses the die
to every lane against a one-cycle bound. The register file read the banks' data and the lanes' snapshots
through one select across the whole die.

Fixes that followed: a two-cycle bound on the reset pins at the top, a registered read of the banks (run P2),
then the per-lane pick and merge, the bound on the scan ports and setup repair after placement (run P3).

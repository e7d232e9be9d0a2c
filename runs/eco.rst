Release 1.1 functional patch (layout R12)
==========================================

Layout R12 is release 1.1's block: layout R11, release 1.0's block, with the GLOBAL_COMMAND change put in by the
stage ``5_4_functional_eco`` (flow/functional_eco.tcl, with flow/functional_eco.py), then filled and streamed out
by the usual finish. The lane is release 1.0's, byte for byte. make rebuilds R11's block under
``build/release-1.0`` from release 1.0's register block, and ``make release-1.0-check`` shows it equal to the
release: synthesis, the routed database, DEF, GDS, netlist and SPEF match the clean build of commit afb9a1d and
runs/release-1.0.sha256.

Patch
-----

The new RTL changes the next-state logic of sixteen flops of ``u_regs``, cmd_snapshot[7:0] and cmd_clear[7:0].
Their fan-in cones in the new synthesis hold 59 cells, which end at 25 flops of ``u_regs`` and at the core reset
synchronizer's select cell, all found in R11 under the same names. Synthesis maps the whole block anew, so the
cones are copied by the changed registers' names: a structural comparison of the two netlists differed at 6,440
registers, nearly all through other gate choices in unchanged logic. Equivalence of the patched layout with the
new synthesis (sign-off ``equiv``) shows that no other register changed.

Once the registers took the new cones, 18 gates of the old cones drove nothing and were removed: sixteen decode
gates, one setup-repair buffer and one design-repair buffer of R11, which the [frozen] configuration lists by
name. The new cells were placed beside their pins with every R11 cell locked. Design repair, a setup repair that
may insert buffers (aimed 70 ps past zero, since placement estimates read the cones' long nets about 40 ps
faster than their extracted wires) and hold repair then acted on the new and changed nets alone, every R11 cell
and unchanged net marked dont_touch. Of the 59 copied cells, 30 remain beside 173 repair cells, all renamed
``eco_*``.

Routing
-------

The 256 new and changed nets, the spares' tie nets among them, were routed again from scratch. The router moves
sound wires that stand in its way, so the other R11 nets were turned into special wiring while it ran and
restored afterwards. Nets with M1 or M2 wire over a new cell were left free, because the new cells' pins may need
their tracks. Held with everything else, the first such net stopped the router with no access point for a new
cell's pin.

=============================================== ================ =============== ============================
Held while routing                              R11 nets moved   Clock nets      Lane core_clk insertion, SS
=============================================== ================ =============== ============================
nothing (router free), first trial             2                none moved      not read
all but nets over new cells                     10               none moved      lanes 0 to 3 +13 to +18 ps
same, every clock wire on M4 to M7 with a       225              none moved      -2.3 ps at most
0.2 um halo
same, the halo left off near free nets          8                none moved      lanes 0 to 3 +11 to +14 ps
same, nets beside clock wires held as well      router stopped   not read        not read
all but nets over new cells, the trunk's and    28               none moved      -2.2 to 0 ps (R12)
the scan clock tree's wires with the halo
=============================================== ================ =============== ============================

The first trial still aimed setup repair at 20 ps and inserted fewer buffers. Without a halo, new wires beside the core_clk trunk at the least spacing raised the west trunk's capacitance
from 22.2 fF to 34.1 fF, although no clock wire moved. R12 widens the held wires of the trunk (its eleven nets
carry a non-default rule) and of the scan clock's tree by 0.2 um on M4 to M7 while the router runs. No trunk net
gains capacitance there; the largest change on a clock net is +2.5 fF (25%) on one middle net of the top's
core_clk tree. The router ends with no violation, and a check-only pass of the router over the restored wiring
finds the 19 M6 spacing markers that R11 itself shows there, at the lanes' edge.

Spare cells
-----------

The stage also places 130 spare cells in ten clusters of 13, at the centres of the eight banks' logic, the
ring's and the register block's: two INVx1, two BUFx2, two NAND2x1, two NOR2x1, one AOI21x1, one OAI22x1, one
XOR2x2 and one AO22x1, the most used master of each kind in the block's netlist, with a TIELOx1 driving every
input of its cluster. There are no spare flip-flops. Their places are in the *Design plan*, section Spare cells.

Figures
-------

=========================================== ===================== =====================
Figure                                      R11 (release 1.0)     R12 (release 1.1)
=========================================== ===================== =====================
Changed registers, setup at SS (worst)      +125.9 ps             +101.3 ps
Changed registers, hold at FF (worst)       +32.3 ps              +119.2 ps
core_clk skew, top / block at SS            50.3 / 78.8 ps        49.2 / 77.5 ps
core_clk skew, top / block at FF            42.2 / 70.6 ps        41.6 / 68.0 ps
core_clk skew, top / block at TT            42.7 / 72.1 ps        41.9 / 70.1 ps
Block pin to lane 0 core_clk pin, SS        294.8 ps              292.6 ps
Memory clock pins ahead of top registers    49.7 ps               50.1 ps
Forwarded clock insertion and spread, SS    97.8 to 108.6, 10.5   unchanged (the lane's)
=========================================== ===================== =====================

The register slacks are ``make eco-timing`` on both releases, the skew figures ``make skew`` and the script on
release 1.0's rebuilt block, each in all eight lane placements.

The block's whole sign-off of R12 (commit 2012adf's flow, run in the working repository with the testbench of
release 1.0 and the new RTL) passed every check but ``levels``, which failed because the lane's own sign-off
predates the register block's change that the lane's bench compiles::

  PASS  frozen       7 of 7 items passed
  PASS  slack        37 of 37 items passed
  PASS  drc          3 of 3 items passed
  PASS  record       16 of 16 items passed
  FAIL  levels       ed_lane: build/signoff/ed_lane/report.json says PASS, but changed since: rtl/ed_regs.sv

=========================================== ===================== =====================
Sign-off figure                             R11 (release 1.0)     R12 (release 1.1)
=========================================== ===================== =====================
Setup slack (SS)                            +80.1 ps              +79.8 ps
Hold slack (both modes, SS/TT/FF)           +11.4 ps              +11.4 ps
Static drop, VDD / VSS                      1.93% / 1.85%         1.93% / 1.85%
Clock slew                                  29.8 ps               29.8 ps
Power, workload at TT                       264.6 mW              264.6 mW
Cell area (sign-off figure)                 6,173.1 um2           6,204.2 um2
Wire length                                 447,598 um            454,930 um
[frozen] cells added / removed              n/a                   333 / 18
[frozen] cells resized / moved              n/a                   0 / 0
[frozen] nets rerouted                      n/a                   302
=========================================== ===================== =====================

The 302 rerouted nets are the patch's new and changed nets, the nets of the 18 removed gates and the 28 released
signal nets left free over new cells. The [frozen] check found the ports, pins, pin order, outline, placement
(but for the 18 listed gates) and clock tree unchanged.

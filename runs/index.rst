Runs
====

Each row is one flow run of a level at 8 threads. Runs P1 to P3 stop at placement, with ideal clocks and
placement parasitics, so overflow and router DRC counts do not exist there (n/a). From R1 on, slack is the
sign-off's, on its own extraction with propagated clocks: setup at SS (0.63 V, 100 C), hold the worst of both
modes at SS, TT and FF, with 5% derates and the specification's uncertainties.

===== ============ ========= ======= =========== ========== ========== ======== ==== ===================== =================================
Run   Commit       Level     Stage   WNS (ps)    TNS (ps)   Hold (ps)  Overflow DRC  Area (um2), util.     Record
===== ============ ========= ======= =========== ========== ========== ======== ==== ===================== =================================
P1    4dcd10d      ed_lane   place   +8.8        0          not read   n/a      n/a  4,761, 62%            `First placement`_
P1    4dcd10d      girona_ed place   -582.0      -11,583.5  not read   n/a      n/a  75,908, 53%           `First placement`_
P2    77cef1b      girona_ed place   -560.7      -9,505.1   not read   n/a      n/a  75,923, 54%           `Top register file reads`_
P3    5364399      ed_lane   place   +27.8       0          +31.0      n/a      n/a  4,820, 63%            `Lane reseed loop`_
P3    5364399      girona_ed place   +46.4       0          +34.9      n/a      n/a  75,945, 54%           `Top register file reads`_
R1    24c5c53      ed_lane   GDS     +24.4       0          -42.9      0        0    4,842, 63%            `First routed lane`_
R2    b114f30      ed_lane   GDS     +17.1       0          +9.5       0        0    4,870, 64%            `First routed lane`_
R3    929e8ce      girona_ed GDS     -4.9        -4.9       +10.2      164+     0    75,784, 54%           `First routed block`_
R4    88b235e      girona_ed GDS     +20.0       0          +7.4       164+     0    75,786, 54%           `First routed block`_
R5    c06f9fb      ed_lane   GDS     +22.9       0          +10.3      0        0    4,902, 64%            `Closing both levels`_
R5    246a777      girona_ed GDS     +65.7       0          +10.7      125      0    75,913, 54%           `Closing both levels`_
R6    ec5d244      ed_lane   GDS     not read    not read   not read   0        0    4,914, 66.04%         `Outline and drop`_
R6    ec5d244      girona_ed GDS     +48.0       0          -18.0      0        0    74,117, 53%           `Outline and drop`_
R7    d008b96      ed_lane   GDS     +31.3       0          +12.3      0        0    4,915, 66.05%         `Outline and drop`_
R7    d008b96      girona_ed GDS     not read    not read   not read   1        0    74,327, 53%           `Outline and drop`_
R8    b00f103      girona_ed GDS     not read    not read   -4.9       0        0    74,332, 53%           `Outline and drop`_
R9    8872ec5      ed_lane   GDS     +26.5       0          +10.6      0        0    4,949, 66.51%         `Outline and drop`_
R9    8872ec5      girona_ed GDS     +50.3       0          +11.6      0 (1)    0    74,072, 53%           `Outline and drop`_
R10   ea53e17      ed_lane   GDS     +31.0       0          +11.4      0        0    4,918, 65.73%         `Outline and drop`_
R10   ea53e17      girona_ed GDS     not read    not read   not read   0        0    not read              `Outline and drop`_
R11   0029d6d      ed_lane   GDS     +30.6       0          +10.6      1        0    4,927, 65.85%         `Outline and drop`_
R11   0029d6d      girona_ed GDS     +80.1       0          +11.4      0 (1)    0    74,086, 53%           `Outline and drop`_
R12   2012adf      girona_ed GDS     +79.8       0          +11.4      0 (1)    0    74,117, 53%           `Release 1.1 patch`_
R13   5b46ce0      girona_ed GDS     +35.9       0          +10.1      0        0    74,219, 53%           `Release 1.2 layout`_
R14   5a82e0e      ed_lane   GDS     +28.3       0          +10.5      0        0    4,894, 65.94%         `Lane counting and lock rules`_
R14   5a82e0e      girona_ed GDS     +34.7       0          +10.5      0        0    73,685, 53%           `Lane counting and lock rules`_
===== ============ ========= ======= =========== ========== ========== ======== ==== ===================== =================================

Area is the placed standard-cell and macro area that the placer reports, and utilization is over the core.
Overflow is the count of overflowing gcell edges that global routing leaves; for R3 and R4 it is the
lowest of several runs (164 to 605); from R6 on it is the first route's, with the incremental route after
repair in brackets where it differs. The detailed router closed them on every run. The RTL freeze and the
outline for the limits are recorded in `RTL freeze`_. Slack in the R5, R7 (lane), R9 and R11 rows is that of the
whole sign-off; in R6 (block) of a sign-off run of timing, power and drop only, and in R8 of a whole sign-off
stopped after its slack check failed; R10's lane failed its whole sign-off on clock slew, and commit cedbd67
took the flow back to R9's until R11 (commit 0029d6d) brought R10's floorplan back with a fix for that slew. From R6 on the lane's utilization is the floorplan check's (cells and
taps over the core).

.. _First placement: first_placement.rst
.. _Top register file reads: top_register_reads.rst
.. _Lane reseed loop: lane_reseed_loop.rst
.. _First routed lane: lane_route.rst
.. _First routed block: top_route.rst
.. _RTL freeze: rtl_freeze.rst
.. _Closing both levels: closure.rst
.. _Outline and drop: outline.rst
.. _Release 1.0: release.rst
.. _Mutant survivors: mutants.rst
.. _Release 1.1 patch: eco.rst
.. _Release 1.1: release-1.1.rst
.. _CI of release 1.1: ci.rst
.. _Lane counting and lock rules: lane-rules.rst
.. _Release 1.2 layout: release-1.2-layout.rst
.. _Release 1.2: release-1.2.rst

The release run of commit afb9a1d, R11's flow rebuilt from a clean checkout, is recorded in `Release 1.0`_,
and the answers to the survivors of its mutant check in `Mutant survivors`_. R12 is release 1.1's block, a
functional patch on R11 before fill, with R11's lane; its overflow columns are R11's, since the patch routes only
its own nets (`Release 1.1 patch`_). Release 1.1's runs from a clean checkout are recorded in `Release 1.1`_,
and its CI runs, one failed on a full disk, in `CI of release 1.1`_. R13 is release 1.2's block, laid out anew
with a clock gate in front of each memory clock pin, with R11's lane (`Release 1.2 layout`_); its slack is that of
its whole sign-off. Release 1.2's runs from a clean checkout are recorded in `Release 1.2`_. R14 is the lane
laid out anew from its mended RTL, at R11's width and 0.810 µm lower, and the block laid out anew on it with
release 1.1's outline, pins and pin order (`Lane counting and lock rules`_); its slack is that of the whole
sign-off of each level.

Pictures of run P3: ``ed_lane_placed.png`` and ``girona_ed_placed.png``; of the routed lane and the routed
block of run R14, the block's memory clock gates circled magenta and its spares blue: ``ed_lane_routed.png``
and ``girona_ed_routed.png``. All are drawn by
``flow/picture.tcl`` (make pictures) and scaled down for the repository.

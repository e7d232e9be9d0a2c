Runs
====

Each row is one flow run of both levels, from synthesis through placement, at 8 threads. Slack is at SS
(0.63 V, 100 C) with 5% derates and 3% setup uncertainty, ideal clocks and placement parasitics. No run has
reached global routing yet, so overflow and router DRC counts do not exist; they are marked n/a.

===== ============ ========= ======= =========== ========== ========== ======== ==== ===================== =================================
Run   Commit       Level     Stage   WNS (ps)    TNS (ps)   Hold (ps)  Overflow DRC  Area (um2), util.     Record
===== ============ ========= ======= =========== ========== ========== ======== ==== ===================== =================================
P1    4dcd10d      ed_lane   place   +8.8        0          not read   n/a      n/a  4,761, 62%            `First placement`_
P1    4dcd10d      girona_ed place   -582.0      -11,583.5  not read   n/a      n/a  75,908, 53%           `First placement`_
P2    77cef1b      girona_ed place   -560.7      -9,505.1   not read   n/a      n/a  75,923, 54%           `Top register file reads`_
P3    5364399      ed_lane   place   +27.8       0          +31.0      n/a      n/a  4,820, 63%            `Lane reseed loop`_
P3    5364399      girona_ed place   +46.4       0          +34.9      n/a      n/a  75,945, 54%           `Top register file reads`_
===== ============ ========= ======= =========== ========== ========== ======== ==== ===================== =================================

Area is the placed standard-cell and macro area that the placer reports, and utilization is over the core.

.. _First placement: first_placement.rst
.. _Top register file reads: top_register_reads.rst
.. _Lane reseed loop: lane_reseed_loop.rst

Pictures of run P3: ``ed_lane_placed.png`` and ``girona_ed_placed.png`` in this folder, drawn by
``flow/picture.tcl`` (make pictures) and scaled down for the repository.

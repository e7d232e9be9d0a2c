# Girona-ED

Girona-ED is the eight-lane PAM4 error detector of an 800G BERT instrument ASIC. It checks PRBS13Q and PRBS31Q
patterns on eight 53.125 GBd receive lanes, with or without Gray coding and 1/(1+D) mod 4 precoding, and keeps
exact bit, bit-error and symbol-error counts, two 64-bin histograms per lane and a time-stamped capture ring that
also feeds a 64-bit event stream. A host reaches it over AHB-Lite. It is built on ASAP7 with a 1.35 GHz core
clock, as eight copies of one hardened lane partition (`ed_lane`) under the top (`girona_ed`) with 20 SRAM macros.

![girona_ed after placement](runs/girona_ed_placed.png)

## Status

The design is **not signed off**. Both levels build by make at full size from synthesis through placement, with
positive slack at the slow corner. Clock trees, routing, GDS and the whole sign-off have not been run. The
figures below come from commit 5364399 (run P3 in [runs/](runs/index.rst)) unless a row says otherwise.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 1.35 GHz at SS, 5% OCV, 3% setup uncertainty | lane WNS +27.8 ps, top +46.4 ps, TNS 0 (placement, ideal clocks) | run P3 |
| Hold, 8 ps uncertainty, SS and FF | +31.0 ps lane, +34.9 ps top at SS with ideal clocks; FF not run | run P3 |
| Forwarded-clock budget: insertion at most 120 ps, spread at most 60 ps, data within 60 ps of its clock | not measured: no clock tree yet | open |
| core_clk insertion at most 650 ps (380 ps in a lane), skew at most 60 ps in a partition and 120 ps across the block | not measured: no clock tree yet | open |
| AHB-Lite 1,250 ps and event stream 300 ps port delays | in the constraints, met with ideal clocks | run P3 |
| SLVT at most 32% of cells | lane 2.5%, top 0.6% (placement) | run P3 |
| Lane utilization 66% | 63% after placement, die sized for 66% after tree and repair | run P3 |
| Channels between partitions at most 12 um | 10.4 um | floorplan |
| Static IR drop within 3% per rail (1.5% a level) | not measured | open |
| Throughput at least 48 symbols a lane per core cycle | 48.000 (`FIGURE lane_symbols_per_cycle`, forwarded clocks at 985 ps) | bench run +test=throughput, commit 7f2c567 |
| Lane cells (estimate 37,000, ceiling 74,000) at NUM_HYPOTHESES = 8 | 29,571 synthesized | run P3 |
| Top's own cells (estimate 27,000, ceiling 54,000) | 29,914 synthesized | run P3 |
| Sign-off at both levels | not run; `signoff run --early` passes on both placed levels | run P3 |

`signoff/pending` lists every open sign-off item with its figure or reason. What is closed: the specification
(doc/), the full RTL at size, the reference model and testbench, the constraints of both modes, and the flow
through placement with its floorplan check. The bench passes 8 of its 10 runs on the RTL (commit 7f2c567); the ring
run fails and the hostread run is not written yet, both listed in `signoff/pending`. Its runs take about 39 s
together in Verilator, against the 40 s that the sign-off command allows. What is open: those two runs, mutants
and coverage (mutants join CI once the bench passes), clock trees, routing, GDS, the power grid's drop, the lane abstract from
a routed lane, the project's own checks that need a clock tree (skew script, clock slew, flat timing), and the
whole sign-off.

## Use

    make place          # both levels, synthesis to placement; build/ed_lane, build/girona_ed
    make pictures       # layout pictures of the placed levels
    make ci             # the test command: bench on the RTL, flow, floorplan check, early sign-off

`make ci` is what `.ci/run` calls. It runs `signoff run --only lock,design,bench` on both levels, the flow at full
size through placement, the floorplan check (which must also reject its bad case in tests/cases), and
`signoff run --early` on each placed level.

The project needs the installed sign-off command `signoff`, which is its only sign-off: a result counts as
signed off only when it prints SIGNOFF PASS. Synthesis, place and route, simulation and equivalence run on the
tools named in [tools/README.rst](tools/README.rst); OpenROAD draws the pictures, and the ASAP7 kit comes from
the machine's OpenROAD flow installation.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| models/ | simulation models of the two SRAM macros |
| tb/ | reference model and the self-checking top-level testbench |
| constraints/ | SDC by level and mode (func, shift) |
| flow/ | layout scripts, one per stage, and level settings |
| tools/ | make include and synthesis script for the team's tools |
| scripts/ | the project's own checks |
| designs/, signoff/ | sign-off design files, configurations, locked limits and the pending list |
| doc/ | plan, interface specification, integration notes, review table |
| runs/ | run table, run records and pictures |
| tests/cases/ | inputs that the project's checks are tested on |

# Girona-ED

Girona-ED is the eight-lane PAM4 error detector of an 800G BERT instrument ASIC. It checks PRBS13Q and PRBS31Q
patterns on eight 53.125 GBd receive lanes, with or without Gray coding and 1/(1+D) mod 4 precoding, and keeps
exact bit, bit-error and symbol-error counts, two 64-bin histograms per lane and a time-stamped capture ring that
also feeds a 64-bit event stream. A host reaches it over AHB-Lite. It is built on ASAP7 with a 1.35 GHz core
clock, as eight copies of one hardened lane partition (`ed_lane`) under the top (`girona_ed`) with 20 SRAM macros.

![girona_ed after routing](runs/girona_ed_routed.png)

## Status

The design is **not signed off**. Both levels build by make from a clean checkout to GDS with no router
violation. The lane's last whole sign-off passes every layout and timing check, and fails only the power and
drop checks, which cannot price a workload that runs the lane's scan_clk pin on the core clock since DR-20.
The top's last whole sign-off (run R3) failed on static drop, one setup path and items since mended. The RTL is frozen at commit 1fc70e9
([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). Figures come from the runs named in the table, recorded in
[runs/](runs/index.rst): the lane's from its sign-off on commit b114f30's layout (run R2), the top's from commit
929e8ce (run R3) unless a row says otherwise.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 1.35 GHz at SS, 5% OCV, 3% setup uncertainty | lane setup +17.1 ps; top +20.0 ps (R4; -4.9 ps on R3) | sign-off, R2 and R4 |
| Hold, 8 ps uncertainty, SS and FF, both modes | lane +9.5 ps, top +7.4 ps | sign-off, R2 and R4 |
| Forwarded-clock budget: insertion at most 120 ps, spread at most 60 ps, data within 60 ps of its clock | 96.7 to 108.8 ps, 11.9 ps, 44 ps, in all eight lane placements at SS (FF and TT pass too) | skew script, R3 |
| core_clk insertion at most 650 ps (380 ps in a lane) | 552 ps from the block pin, 245 ps within a lane | skew script, R3 |
| core_clk skew at most 60 ps in a partition, 120 ps across the block | top 57.0 ps, lane 15.1 ps, block 57.0 ps (R3); top 93.7 ps on R4 | skew script, R3 and R4 |
| AHB-Lite 1,250 ps and event stream 300 ps port delays | met in the top's sign-off slack; flat timing misses 16.1 ps (R3) and 6.0 ps (R4) on stream_ready paths | R3, R4 |
| SLVT at most 32% of cells | lane 10.5%, top 6.2% | Vt check, R2 and R3 |
| Lane utilization 66% | 63.7% after routing | sign-off placement, R2 |
| Channels between partitions at most 12 um | 10.368 um | floorplan check |
| Static IR drop within 3% per rail, 1.5% a level | lane 0.43% (R2); top 2.19% at the register files (cells 1.31%) | sign-off ir, R2 and R3 |
| Throughput at least 48 symbols a lane per core cycle | 48.000 (`FIGURE lane_symbols_per_cycle`) | bench run +test=throughput |
| Lane cells (estimate 37,000) at NUM_HYPOTHESES = 8 | 29,571 synthesized, 32,348 placed | sign-off size, R2 |
| Coverage 90% of lines and branches | lane 97.6% and 96.7%, top 98.6% and 97.8% | sign-off coverage |
| Mutants 26 of 30, 14 of 20 in control logic | lane 27 and 17, top 30 and 18 | sign-off mutants |

What is closed: the specification (doc/), the RTL, the reference model and testbench (all ten runs pass), the
constraints of both modes, and the flow by make through clock trees, routing, a routed ECO stage, fill, GDS and
the hand-off views (`make handoff`), with the lane's capture tree and the top's core_clk trunk built by hand.
The project's own checks run in `make signoff`: floorplan and scan targets, the SLVT share, the four-state reset
simulation, the scan shift through every chain of both levels, the skew script, flat timing across the
hierarchy, and equivalence of both levels' last netlists to the RTL. Each is seen to fail on a bad case in
tests/cases. The SDC limits no clock slew, so no clock slew script is needed.

What is open, each in `signoff/pending` with its figure:
- The top's static drop, 2.19% against 1.5% at the register files after three grids; the standard cells are
  within 1.31%.
- Global routing at the top keeps 164 or more overflowing gcell edges over bank 3's memory column; the detailed
  router closes them, but the floorplan must let those nets pass.
- Layout R4, with the RTL freeze and a 20 ps setup aim in the routed ECO, passes the sign-off's layout and
  slack gates but has not had its whole sign-off. On it
  the skew script finds the top's skew at 93.7 ps, since setup repair moved the top's tree, and flat timing a
  6.0 ps setup miss on a stream_ready path. Flat timing counts the lanes' registers into the port budgets'
  mean clock arrival, which the sign-off's view of the top leaves out, so the two read port paths apart.
- The lane's power and drop checks: in the block its scan_clk pin now carries the core clock, which the
  workload runs at 0.74 ns while the lane's functional mode times no scan clock (R2 gave 10.1 mW and 0.43%).
- The block's own LEF abstract and Liberty model are not built.
- The top's timing in shift mode is judged flat only: the lanes' timing views are written from the functional
  constraints.

## Use

    make layout         # both levels to GDS; build/ed_lane, build/girona_ed
    make handoff        # GDS, DEF, netlists, SPEF, SDC, and the lane's LEF, pin order and Liberty
    make signoff        # layout, the whole sign-off of both levels, then the project's own checks
    make pictures       # layout pictures of the routed levels
    make ci             # the test command

`make ci` is what `.ci/run` calls. It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the flow at full size to GDS on both, the floorplan check (which must also reject its bad case),
`signoff run --early` on each placed level, the sign-off's placement, macro, grid, routing, constraint and slack
checks on each routed level against `signoff/pending`, and the equivalence check. Its bench part took 17
minutes on 15 cores in a trial from a fresh clone; the whole of it has not run through at this commit yet, and
is expected to exceed the half hour aimed at, mostly in mutants and slack.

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
| flow/ | layout scripts, one per stage, level settings and the levels' hand-built clock cells |
| tools/ | make include, synthesis script, layout hooks and equivalence step for the team's tools |
| scripts/ | the project's own checks |
| designs/, signoff/ | sign-off design files, configurations, locked limits and the pending list |
| doc/ | plan, interface specification, integration notes, review table |
| runs/ | run table, run records, sign-off record and pictures |
| tests/ | the four-state and scan testbenches, and the checks' bad cases in tests/cases/ |

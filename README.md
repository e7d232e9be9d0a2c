# Girona-ED

Girona-ED is the eight-lane PAM4 error detector of an 800G BERT instrument ASIC. It checks PRBS13Q and PRBS31Q
patterns on eight 53.125 GBd receive lanes, with or without Gray coding and 1/(1+D) mod 4 precoding, and keeps
exact bit, bit-error and symbol-error counts, two 64-bin histograms per lane and a time-stamped capture ring that
also feeds a 64-bit event stream. A host reaches it over AHB-Lite. It is built on ASAP7 with a 1.35 GHz core
clock, as eight copies of one hardened lane partition (`ed_lane`) under the top (`girona_ed`) with 20 SRAM macros.

![girona_ed after routing](runs/girona_ed_routed.png)

## Status

The lane is **signed off**: its whole sign-off on layout R5 prints SIGNOFF PASS. The block is **not signed
off**: its whole sign-off on layout R5 passes every check but static IR drop, which stays open in
`signoff/pending` (2.19% against 1.5% at the register files). Both levels build by make from a clean checkout
to GDS with no router violation. The RTL is frozen at commit 1fc70e9 ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)).
Figures come from run R5, the flow of commit 246a777 (the lane's layout is the same from commit c06f9fb on),
recorded in [runs/closure.rst](runs/closure.rst) and [runs/signoff.csv](runs/signoff.csv), unless a row names
another run; [runs/index.rst](runs/index.rst) has the table of all runs.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 1.35 GHz at SS, 5% OCV, 3% setup uncertainty | lane setup +22.9 ps, top +65.7 ps | sign-off slack, R5 |
| Hold, 8 ps uncertainty, SS, TT and FF, both modes | lane +10.3 ps, top +10.7 ps | sign-off slack, R5 |
| Forwarded-clock budget: insertion at most 120 ps, spread at most 60 ps, data within 60 ps of its clock | 101.3 to 108.5 ps, 7.1 ps, 44.9 ps, in all eight lane placements at SS (FF and TT pass too) | skew script, R5 |
| core_clk insertion at most 650 ps (380 ps in a lane) | 583.6 ps from the block pin, 246 ps within a lane | skew script, R5 |
| core_clk skew at most 60 ps in a partition, 120 ps across the block | top 49.5 ps, lane 14.6 ps, block 59.4 ps | skew script, R5 |
| AHB-Lite 1,250 ps and event stream 300 ps port delays | met in the top's sign-off slack, and in flat timing (func setup +18.5 ps at SS, hold +10.4 ps at FF) | sign-off and flat timing, R5 |
| SLVT at most 32% of cells | lane 10.9%, top 6.4% | Vt check, R5 |
| Lane utilization 66% | 64.1% after routing | sign-off, R5 |
| Channels between partitions at most 12 um | 10.368 um | floorplan check |
| Static IR drop within 3% per rail, 1.5% a level | lane 0.42%; top 2.19% at the register files (open) | sign-off ir, R5 |
| Throughput at least 48 symbols a lane per core cycle | 48.000 (`FIGURE lane_symbols_per_cycle`) | bench run +test=throughput |
| Lane cells (estimate 37,000) at NUM_HYPOTHESES = 8 | 29,571 synthesized, 32,579 placed | sign-off size, R5 |
| Coverage 90% of lines and branches | lane 97.6% and 96.7%, top 98.6% and 98.1% | sign-off coverage, R5 |
| Mutants 26 of 30, 14 of 20 in control logic | lane 27 and 18, top 30 and 19 | sign-off mutants, R5 |
| Power (no target) | lane 10.17 mW, block 264.9 mW in the workload run | sign-off power, R5 |

What is closed: the specification (doc/), the RTL, the reference model and testbench (all ten runs pass), the
constraints of both modes, and the flow by make through clock trees, routing, a routed ECO stage, fill, GDS and
the hand-off views (`make handoff`: each level's GDS, DEF, netlist, SPEF, constraints, LEF abstract, pin order
and a Liberty view per corner), with the lane's capture tree and the top's core_clk trunk built by hand. The
lane's whole sign-off passes. The project's own checks run in `make signoff` and pass on R5: floorplan and scan
targets, the SLVT share, the four-state reset simulation, the scan shift through every chain of both levels, the
skew script, flat timing across the hierarchy in both modes at SS and FF, and equivalence of both levels' last
netlists to the RTL. Each is seen to fail on a bad case in tests/cases. The SDC limits no clock slew, so no
clock slew script is needed.

What is open:
- The top's static drop (`signoff/pending`): 2.19% on VDD and 2.14% on VSS against 1.5%, at the register files'
  one current node each, after three grids (memories on the core's straps 29 mV, own M5 straps at 2.16 um 17 mV,
  M5 straps at 1.08 um with vias to M6 15.3 mV). The taps beside the worst memory read 4.6 mV and every standard
  cell stays within 1.31%; what remains lies between the M5 straps, the memory's 0.096 um M4 pin stripes and its
  one current node.
- Global routing at the top leaves 125 overflowing gcell edges, 99 of them in one 50 um square at the centre
  of the die, between the ring's memories, bank 3 and the trunk's centre; the detailed router closes them, but
  the floorplan should let those nets pass.
- The top's timing in shift mode is judged by its sign-off only as far as the lanes' timing views reach, since
  those are written from the functional constraints; flat timing covers shift mode across the hierarchy.
- The block's own timing views and abstract are built (`make handoff`) but no level above has read them.

## Use

    make layout         # both levels to GDS; build/ed_lane, build/girona_ed
    make handoff        # each level's GDS, DEF, netlist, SPEF, SDC, LEF abstract, pin order and Liberty
    make signoff        # layout, the whole sign-off of both levels, then the project's own checks
    make pictures       # layout pictures of the routed levels
    make ci             # the test command

`make ci` is what `.ci/run` calls. It runs `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the flow at full size to GDS on both, the floorplan check (which must also reject its bad case),
`signoff run --early` on each placed level, the sign-off's placement, macro, grid, routing, constraint and slack
checks on each routed level against `signoff/pending`, and the equivalence check. A trial of `.ci/run` from a
fresh clone of commit 246a777 with an empty HOME passed in 59 minutes on 15 cores, part of it beside other
runs; that is over the half hour aimed at, mostly in the top's mutants (14 minutes) and the routed levels'
sign-off gates.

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

# Girona-ED

Girona-ED is the eight-lane PAM4 error detector of an 800G BERT instrument ASIC. It checks PRBS13Q and PRBS31Q
patterns on eight 53.125 GBd receive lanes, with or without Gray coding and 1/(1+D) mod 4 precoding, and keeps
exact bit, bit-error and symbol-error counts, two 64-bin histograms per lane and a time-stamped capture ring that
also feeds a 64-bit event stream. A host reaches it over AHB-Lite. It is built on ASAP7 with a 1.35 GHz core
clock, as eight copies of one hardened lane partition (`ed_lane`) under the top (`girona_ed`) with 20 SRAM macros.

![girona_ed after routing](runs/girona_ed_routed.png)

## Status

**Release 1.0 is commit afb9a1d**, signed off on both levels from a clean checkout
([runs/release.rst](runs/release.rst)). **Release 1.1 is in sign-off.** It adds the GLOBAL_COMMAND register
(snapshot and counter clear of every masked lane on one core cycle, see doc/interface.rst) to the block's
register block, by a functional patch on release 1.0's routed block (layout R12, [runs/eco.rst](runs/eco.rst)):
the lane, its netlist, GDS and views stay release 1.0's byte for byte, and make rebuilds release 1.0's block and
shows it equal to the release (`make release-1.0-check`). In the working repository, on the flow of commit
2012adf, the block's whole sign-off of R12 passed every check, [frozen] against release 1.0's database and
equivalence with the resynthesized RTL among them, but the level check, which needed the lane's sign-off
again because the lane's bench compiles the changed register block; the bench of both levels passes on the
merged testbench. The clean-checkout run of release 1.1 is not yet recorded. The RTL is frozen at commit
1fc70e9 with one change since, GLOBAL_COMMAND at commit f03621e ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)).
Release 1.0's figures come from run R11 and its release run, release 1.1's from run R12 in the working
repository, unless a row names another run; [runs/index.rst](runs/index.rst) has the table of all runs.

| Target (specification) | Measured | Source |
|---|---|---|
| Core clock 1.35 GHz at SS, 5% OCV, 3% setup uncertainty | lane setup +30.6 ps, top +80.1 ps | sign-off slack, R11 |
| Hold, 8 ps uncertainty, SS, TT and FF, both modes | lane +10.6 ps, top +11.4 ps (top's shift mode through the lanes' shift views) | sign-off slack, R11 |
| Forwarded-clock budget: insertion at most 120 ps, spread at most 60 ps, data within 60 ps of its clock | 97.8 to 108.6 ps, 10.5 ps, 42.6 ps, in all eight lane placements at SS (FF and TT pass too) | skew script, R11 |
| Receive capture hold margin (150 ps plus data delay less clock insertion) at FF | 124.4 ps, lane 7 at rx_data[54]; 124.5 to 124.6 ps in the other placements | skew script, R11 |
| Reseed loop in one cycle at SS | +34.4 ps, u_checker.g_unit[0].u_hypothesis.expected[29] to expected[48] | lane sign-off slack, R11 |
| core_clk insertion at most 650 ps (380 ps in a lane) | 527.9 ps from the block pin, 232.6 ps within a lane | skew script, R11 |
| core_clk skew at most 60 ps in a partition, 120 ps across the block | top 50.3 ps, lane 15.7 ps, block 78.8 ps | skew script, R11 |
| Clock slew at most 60 ps | lane 57.7 ps, top 29.8 ps | sign-off clocks, R11 |
| AHB-Lite 1,250 ps and event stream 300 ps port delays | met in the top's sign-off slack, and in flat timing (func setup +24.6 ps at SS, hold +11.6 ps at FF) | sign-off and flat timing, R11 |
| Port insertion given per corner | core_clk at the stream registers 443.7 / 332.2 / 270.5 ps, hclk at the AHB-Lite registers 110.6 / 81.8 / 65.6 ps (SS / TT / FF) | port insertion, R11 |
| SLVT at most 32% of cells | lane 8.1%, top 2.5% | Vt check, R11 |
| Lane utilization 66% (+/- 0.5 in the floorplan check) | 65.85% (4,926.8 um2 of cells and taps over a 7,481.4 um2 core) | floorplan check, R11 |
| Die area at most 7,650 um2 (lane) and 141,400 um2 (block) | 7,631.1 um2 (75.168 x 101.520 um), 141,104.5 um2 (702.432 x 200.880 um) | sign-off goals, R11 |
| Channels between partitions at most 12 um | 10.368 um | floorplan check, R11 |
| Static IR drop within 3% per rail, 1.0% in the lane and 2.0% at the top | lane 0.45%; top 1.93% at the register files | sign-off ir, R11 |
| Global routing with no overflow | lane 1 edge over its adjusted capacity by one track at the first route; block 0 at the first route and 1 edge after repair's incremental route (open) | flow log, R11 |
| Event to bank write at most 6 core cycles, and hits on one bin at any spacing counted exactly | 5 cycles for each of the 1,657 bin events written in the workload, errors and clear runs; no wrong count in 3,314 macro writes, with hits on one bin at spacings 1 to 5 in both tables in the workload and errors runs | event latency check, RTL |
| Throughput at least 48 symbols a lane per core cycle | 48.000 (`FIGURE lane_symbols_per_cycle`) | bench run +test=throughput |
| Lane cells (estimate 37,000) at NUM_HYPOTHESES = 8 | 29,571 synthesized, 32,712 placed | sign-off size, R11 |
| Coverage 90% of lines and branches | lane 97.6% and 96.7%, top 98.6% and 98.1% | sign-off coverage, R11 |
| Mutants 26 of 30, 14 of 20 in control logic | lane 27 and 18, top 30 and 19 | sign-off mutants, R11 |
| Power (no target) | lane 10.28 mW, block 265.4 mW in the workload run | sign-off power, release run |

What is closed: the specification (doc/), the RTL, the reference model and testbench (all runs pass), the
constraints of both modes, and the flow by make through clock trees, routing, a routed ECO stage, fill, GDS and
the hand-off views (`make handoff`: each level's GDS, DEF, netlist, one SPEF for all corners, constraints as
resolved and referred to the clock pins at each corner, LEF abstract, pin order and a Liberty view per corner and
mode), with the lane's capture tree and the top's core_clk trunk built by hand. Both levels' whole sign-offs
pass on R11, the block's timing its shift mode through the lane's shift views. The project's own checks run in
`make signoff` and pass on R11: floorplan and scan targets of both levels, the SLVT share, the four-state reset
simulation, the event-to-write latency and exact counting of the histogram banks on the RTL, the scan shift
through every chain of both levels, the skew script, flat timing across the hierarchy in both modes at SS and
FF, and equivalence of both levels' last netlists to the RTL. Each is seen to fail on a bad case in tests/cases.
`make global-command`, added with release 1.1, passes on the RTL and rejects release 1.0's register block.

What is open:
- Global routing leaves one gcell edge over its adjusted capacity: the lane's at its first route, and the
  block's after repair's incremental route, in the channel above lane 6 (its first route has none). The router
  reports free tracks on each, and the detailed router closes them with no violation. R10 had none on either
  level; three trials on R11 (via resistance for extraction, a whole second route after repair, less capacity
  kept back on the lane's M2) did not remove them without a cost in slack (runs/outline.rst).
- The top's static drop has 0.07 point of margin (1.93% against 2.0%), at the register files; the lane's clock
  slew at TT is 57.7 ps against 60.
- The flow times shift mode through the lanes' functional arcs (the place-and-route session links a lane to
  its first view; see tools/README.rst); only the block's sign-off reads the shift views.
- The place-and-route tool's extraction reads some long thin wires lighter than the sign-off's (21.7 ps
  against 57.7 ps on one clock wire on R8), and it does not read via resistance set on the technology's cut
  layers, so the flow's routed slack is an estimate of the sign-off's.
- The hand-off constraints referred to the clock pins take the insertion midway between early and late, so
  their slack at the AHB-Lite and stream ports differs from the resolved constraints' by up to 30.8 ps at SS
  (the port insertion check measures and bounds it); the resolved constraints are the reference.
- The block's own timing views and abstract are built (`make handoff`) but no level above has read them.
- CI takes 47 minutes on this machine (trial of commit 59c79f8), over its 30-minute aim.
- The bench's runs take 36 to 72 s together depending on the machine's load, over the 40 s after which the
  sign-off notes that gate simulation and mutants slow down.
- Mutants that survive stand without a better test: in the lane, word_count bit 15 of the search (a long
  counter), the overflow synchronizer's reset, the FIFO reset synchronizer's test-mode input, one comparison of
  the search and one gearbox slot select; in the block, one gearbox slot select of lane 5. Both levels meet the
  bars (lane 27 of 30 and 18 of 20, block 30 of 30 and 19 of 20).
- Release 1.1 (GLOBAL_COMMAND) has no layout yet, and its block mutant run leaves a second control survivor in
  the lane's search, 18 of 20 ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). `make mutant-proofs` proves that
  survivor equal to the design at the search's outputs, so no bench run can catch it, and the check still
  counts it ([runs/mutants.rst](runs/mutants.rst)).

## Use

    make layout         # both levels to GDS; build/ed_lane, build/girona_ed
    make handoff        # each level's GDS, DEF, netlist, SPEF, SDC (also by corner), LEF abstract, pin order and Liberty
    make port-insertion # clock insertion at the port budgets' reference registers, and the SDC by corner
    make signoff        # layout, the whole sign-off of both levels, then the project's own checks
    make event-latency  # event-to-write latency and exact bin counts on the RTL, with its bad cases
    make global-command # GLOBAL_COMMAND runs on the RTL, and their failure on release 1.0's register block
    make pictures       # layout pictures of the routed levels
    make ci             # the test command

`make ci` is what `.ci/run` calls. It runs, side by side, `signoff run --only lock,design,bench,coverage,mutants`
on the lane (3 cores) and on the block (4 cores), and the flow at full size to GDS on both levels (8 threads)
followed by the floorplan check on the routed levels (which must also reject its bad case), `signoff run
--early` on each placed level, the sign-off's placement, macro, grid, routing, constraint and slack checks on
each routed level against `signoff/pending`, and the equivalence check; it fails if any of the three fails.
A trial of `.ci/run` from a fresh clone of commit 59c79f8 (R11's flow) with an empty HOME passed (exit 0) in
46 minutes 54 seconds: both levels' bench, coverage and mutant checks, both levels built to GDS, the floorplan
check and its bad case, the early sign-off, the sign-off gates and equivalence with its bad case. That is over
the 30-minute aim for CI. The block's bench checks took 20 minutes of it beside the flow; the time of each of the
flow's steps in that trial was not logged.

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
| tests/ | the four-state, event latency and scan testbenches, and the checks' bad cases in tests/cases/ |

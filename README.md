# Girona-ED

Girona-ED is the eight-lane PAM4 error detector of an 800G BERT instrument ASIC. It checks PRBS13Q and PRBS31Q
patterns on eight 53.125 GBd receive lanes, with or without Gray coding and 1/(1+D) mod 4 precoding, and keeps
exact bit, bit-error and symbol-error counts, two 64-bin histograms per lane and a time-stamped capture ring that
also feeds a 64-bit event stream. A host reaches it over AHB-Lite. It is built on ASAP7 with a 1.35 GHz core
clock, as eight copies of one hardened lane partition (`ed_lane`) under the top (`girona_ed`) with 20 SRAM macros.

![girona_ed after routing](runs/girona_ed_routed.png)

## Status

**Release 1.1 is commit c3ee093**, and both levels are **signed off** on it. It adds the GLOBAL_COMMAND
register (snapshot and counter clear of every masked lane on one core cycle, see doc/interface.rst) by a
functional patch on release 1.0's routed block (layout R12, [runs/eco.rst](runs/eco.rst)): the lane, its
netlist, GDS and views are release 1.0's byte for byte, and make rebuilds release 1.0's block and shows it equal
to the release (`make release-1.0-check`). A fresh clone of c3ee093, with the locked limits beside it, ran plain
`make signoff` in 1 hour 17 minutes with exit 0: SIGNOFF PASS ed_lane (28 passed) and SIGNOFF PASS girona_ed (31
passed, the lock, [frozen] against release 1.0's database and equivalence with the resynthesized RTL among them),
both die-area goals met and the record check within 2% of [runs/signoff.csv](runs/signoff.csv), then every one
of the project's own checks. `signoff run --release` then printed SIGNOFF PASS on both levels, and `make handoff`
gathered the hand-off views ([runs/release-1.1.rst](runs/release-1.1.rst)). A first clean checkout, of commit
0fa8035, failed the block's [frozen] check because `make layout` did not yet build release 1.0's finished block,
its start; c3ee093 mends that. **Release 1.0 is commit afb9a1d** ([runs/release.rst](runs/release.rst)). The RTL
is frozen at commit 1fc70e9 with one change since, GLOBAL_COMMAND at commit f03621e
([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). Release 1.0's figures come from run R11 and its release run,
release 1.1's from run R12 and the clean checkout of c3ee093, unless a row names another run;
[runs/index.rst](runs/index.rst) has the table of all runs. Commits after c3ee093 add reset trials around a
GLOBAL_COMMAND write to the bench ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)), run CI's flow checks in three
branches and stop CI at once on a full disk ([runs/ci.rst](runs/ci.rst)), and change documents, records and one
comment of a proof's miter. The RTL, constraints and flow are release 1.1's. On commit ea8a097, `make signoff`
in a build folder that held the layout printed SIGNOFF PASS ed_lane (28 passed) and SIGNOFF PASS girona_ed (31
passed) with release 1.1's figures, and every one of the project's own checks passed.

| Target (specification) | Release 1.0 (R11) | Release 1.1 (R12) | Source |
|---|---|---|---|
| Core clock 1.35 GHz at SS, 5% OCV, 3% setup uncertainty | lane setup +30.6 ps, top +80.1 ps | lane unchanged, top +79.8 ps | sign-off slack |
| Hold, 8 ps uncertainty, SS, TT and FF, both modes | lane +10.6 ps, top +11.4 ps (top's shift mode through the lanes' shift views) | lane unchanged, top +11.4 ps | sign-off slack |
| Forwarded-clock budget: insertion at most 120 ps, spread at most 60 ps, data within 60 ps of its clock | 97.8 to 108.6 ps, 10.5 ps, 42.6 ps, in all eight lane placements at SS (FF and TT pass too) | unchanged (the lane's) | skew script |
| Receive capture hold margin (150 ps plus data delay less clock insertion) at FF | 124.4 ps, lane 7 at rx_data[54]; 124.5 to 124.6 ps in the other placements | unchanged (the lane's) | skew script |
| Reseed loop in one cycle at SS | +34.4 ps, u_checker.g_unit[0].u_hypothesis.expected[29] to expected[48] | unchanged (the lane's) | lane sign-off slack |
| core_clk insertion at most 650 ps (380 ps in a lane) | 527.9 ps from the block pin, 232.6 ps within a lane | 527.8 ps, 232.6 ps | skew script |
| core_clk skew at most 60 ps in a partition, 120 ps across the block | top 50.3 ps, lane 15.7 ps, block 78.8 ps | top 49.2 ps, lane 15.7 ps, block 77.5 ps | skew script |
| Clock slew at most 60 ps | lane 57.7 ps, top 29.8 ps | lane unchanged, top 29.8 ps | sign-off clocks |
| AHB-Lite 1,250 ps and event stream 300 ps port delays | met in the top's sign-off slack, and in flat timing (func setup +24.6 ps at SS, hold +11.6 ps at FF) | met, flat timing +24.6 ps and +11.6 ps | sign-off and flat timing |
| Port insertion given per corner | core_clk at the stream registers 443.7 / 332.2 / 270.5 ps, hclk at the AHB-Lite registers 110.6 / 81.8 / 65.6 ps (SS / TT / FF) | 443.8 / 332.3 / 270.6 ps, 110.6 / 81.8 / 65.7 ps | port insertion |
| SLVT at most 32% of cells | lane 8.1%, top 2.5% | lane 8.1%, top 2.8% | Vt check |
| Lane utilization 66% (+/- 0.5 in the floorplan check) | 65.85% (4,926.8 um2 of cells and taps over a 7,481.4 um2 core) | unchanged | floorplan check |
| Die area at most 7,650 um2 (lane) and 141,400 um2 (block) | 7,631.1 um2 (75.168 x 101.520 um), 141,104.5 um2 (702.432 x 200.880 um) | unchanged | sign-off goals |
| Channels between partitions at most 12 um | 10.368 um | unchanged | floorplan check |
| Static IR drop within 3% per rail, 1.0% in the lane and 2.0% at the top | lane 0.45%; top 1.93% at the register files | lane unchanged, top 1.93% | sign-off ir |
| Global routing with no overflow | lane 1 edge over its adjusted capacity by one track at the first route; block 0 at the first route and 1 edge after repair's incremental route (open) | R11's routes kept; the patch's incremental route printed no overflow | flow log |
| Release 1.0's layout kept (release 1.1) |  | ports, pins, pin order, outline, placement and clock tree unchanged; 333 cells added, 18 removed, 0 resized or moved, 302 nets rerouted; lane byte for byte | sign-off frozen, release-1.0-check |
| Event to bank write at most 6 core cycles, and hits on one bin at any spacing counted exactly | 5 cycles for each of the 1,657 bin events written in the workload, errors and clear runs; no wrong count in 3,314 macro writes, with hits on one bin at spacings 1 to 5 in both tables | unchanged (1,657 events, 5 cycles) | event latency check, RTL |
| Throughput at least 48 symbols a lane per core cycle | 48.000 (`FIGURE lane_symbols_per_cycle`) | 48.000 | bench run +test=throughput |
| Lane cells (estimate 37,000) at NUM_HYPOTHESES = 8 | 29,571 synthesized, 32,712 placed | unchanged | sign-off size |
| Coverage 90% of lines and branches | lane 97.6% and 96.7%, top 98.6% and 98.1% | lane 97.6% and 96.7%, top 98.6% and 98.1% | sign-off coverage |
| Mutants 26 of 30, 14 of 20 in control logic | lane 27 and 18, top 30 and 19 | lane 27 and 20, top 30 and 19; every survivor has a test or a proof (runs/mutants.rst) | sign-off mutants, make mutant-proofs |
| Power (no target) | lane 10.28 mW, block 265.4 mW in the workload run | lane 10.37 mW, block 266.1 mW (the workload now writes GLOBAL_COMMAND) | sign-off power |

What is closed: the specification (doc/), the RTL, the reference model and testbench (all runs pass), the
constraints of both modes, and the flow by make through clock trees, routing, a routed ECO stage, fill, GDS and
the hand-off views (`make handoff`: each level's GDS, DEF, netlist, one SPEF for all corners, constraints as
resolved and referred to the clock pins at each corner, LEF abstract, pin order and a Liberty view per corner and
mode), with the lane's capture tree and the top's core_clk trunk built by hand. For release 1.1 the flow adds a
functional patch stage on release 1.0's routed block, which copies the changed registers' cones from the new
synthesis, sweeps the dead gates, repairs only new and changed nets with every released cell held, routes only
those nets with the released wiring held, and places 130 spare cells in ten clusters (doc/plan.rst, section
Release 1.1). The project's own checks run in `make signoff`: release 1.0's hashes, the changed registers'
slack on both releases, floorplan and scan targets of both levels, the SLVT share, the four-state reset
simulation, the event-to-write latency and exact counting of the histogram banks on the RTL, GLOBAL_COMMAND in
the bench against release 1.0's register block and the reset trials around it against a register block that
leaves lane 1 out, the mutant proofs, the scan shift through every chain of both
levels, the skew script, flat timing across the hierarchy in both modes at SS and FF, and equivalence of both
levels' last netlists to the RTL. Each is seen to fail on a bad case. They all passed on the clean checkout
of c3ee093, and again on commit ea8a097 with the reset trials.

What is open:
- Global routing leaves one gcell edge over its adjusted capacity: the lane's at its first route, and the
  block's after repair's incremental route, in the channel above lane 6 (its first route has none). The router
  reports free tracks on each, and the detailed router closes them with no violation. R10 had none on either
  level; three trials on R11 (via resistance for extraction, a whole second route after repair, less capacity
  kept back on the lane's M2) did not remove them without a cost in slack (runs/outline.rst). Release 1.1 keeps
  these routes.
- The top's static drop has 0.07 point of margin (1.93% against 2.0%), at the register files; the lane's clock
  slew at TT is 57.7 ps against 60.
- The patch holds the released wiring, but 28 released signal nets that ran over new cells were left free and
  were rerouted, and a middle net of the top's core_clk tree gained 2.5 fF of coupling (runs/eco.rst).
- The flow times shift mode through the lanes' functional arcs (the place-and-route session links a lane to
  its first view; see tools/README.rst); only the block's sign-off reads the shift views.
- The place-and-route tool's extraction reads some long thin wires lighter than the sign-off's (21.7 ps
  against 57.7 ps on one clock wire on R8), and it does not read via resistance set on the technology's cut
  layers, so the flow's routed slack is an estimate of the sign-off's.
- The hand-off constraints referred to the clock pins take the insertion midway between early and late, so
  their slack at the AHB-Lite and stream ports differs from the resolved constraints' by up to 30.7 ps at SS
  (the port insertion check measures and bounds it); the resolved constraints are the reference.
- The block's own timing views and abstract are built (`make handoff`) but no level above has read them.
- CI meets its 30-minute aim by under a minute (29 minutes 12 seconds, trial of commit ea8a097), so a busier
  machine will take it over. The block's routed constraint checks set its length (runs/ci.rst).
- The bench's runs take 35 to 72 s together depending on the machine's load (34.8 s on the lane and 37.8 s on
  the block with the machine otherwise idle, commit ea8a097), often over the 40 s after which the sign-off notes
  that gate simulation and mutants slow down.
- The corners run kills mutants 104 and 110 only when a bubble meets the gearbox at a fill of 96 or 112
  symbols. Where the bubbles fall depends on the bench's timing, and no port shows the fill, so the bench cannot
  confirm that those fills were reached (runs/mutants.rst).
- Three mutants stand as survivors in the sign-off's count although each is answered (runs/mutants.rst): lane
  mutant 1 (bit 15 of the search's word count) is caught only by `+test=long_handover`, a run too long for the
  sign-off's bench, which runs by name; lane mutants 5 and 8 and the block draw's mutant 90 are proved equal to
  the design at their side's outputs by `make mutant-proofs` (mutant 5 under the functional mode and the
  specification's reset rules). The check does not read those proofs.
- The bench asserts hresetn in each second cycle of a GLOBAL_COMMAND write, but no core reset during one,
  since counters and snapshots are zero after any core reset and no port can tell the outcomes apart.

## Use

    make layout              # release 1.1: the lane and the block to GDS; build/ed_lane, build/girona_ed
    make release-1.0-final   # release 1.0's block alone, in build/release-1.0/girona_ed
    make release-1.0-check   # release 1.0's block and the lane against release 1.0's hashes
    make handoff             # each level's GDS, DEF, netlist, SPEF, SDC (also by corner), LEF abstract, pin order and Liberty
    make port-insertion      # clock insertion at the port budgets' reference registers, and the SDC by corner
    make signoff             # layout, the whole sign-off of both levels, then the project's own checks
    make eco-timing          # setup at SS and hold at FF at the patched registers, on both releases
    make event-latency       # event-to-write latency and exact bin counts on the RTL, with its bad cases
    make global-command      # GLOBAL_COMMAND and reset runs on the RTL, and their failure on bad register blocks
    make mutant-proofs       # the proofs that stand for surviving mutants, with their bad cases
    make pictures            # layout pictures of the routed levels, the block's patch cells and spares marked
    make ci                  # the test command

Both releases build from this checkout. Release 1.1's block (`build/girona_ed`) is release 1.0's routed block
(`build/release-1.0/girona_ed`, built from its own register block in rtl/release-1.0) with the functional patch
of stage `5_4_functional_eco`, and the lane is common to both. A checkout of commit afb9a1d builds release 1.0
alone, as it was released.

`make signoff` runs the sign-off with `SIGNOFF_CORES` jobs, by default the machine's cores up to 10, and the
layout with `THREADS` threads (8). At these defaults it took 1 hour 17 minutes on a clean checkout of release 1.1
on this machine (15 cores, 47 GB), its last 19 minutes beside another sign-off run (runs/release-1.1.rst). At 4
jobs, release 1.0's default, release 1.0 took 130 minutes, and at 10 jobs 66 minutes (runs/release.rst). Nearly all of the time goes to the block's whole
sign-off, about 48 minutes at 10 jobs, most of it the mutant check and the design-rule deck. It runs faster with
more jobs where memory allows, and in a build folder that already holds the layout, since make redoes a stage
only when the content of its inputs changes.

`make ci` is what `.ci/run` calls, once it has found at least 8 GB free for the build. It runs, side by side,
`signoff run --only lock,design,bench,coverage,mutants` on the lane (3 cores) and on the block (4 cores), and
the flow at full size to GDS on both levels (8 threads), release 1.0's block and the patch included. As soon as
the lane is routed, `signoff run --early` runs on each level and the sign-off's placement, macro, grid, routing,
constraint, slack and [frozen] checks on the lane against the pending list `tb/pending`. The same checks run on the block
once it is routed, and beside them the floorplan check on the routed levels (which must also reject its bad
case), release 1.0's hashes and the equivalence check. CI fails if any of these fails. A trial of `.ci/run`
from a fresh clone of commit ea8a097 with an empty HOME passed (exit 0) in 29 minutes 12 seconds, within the
30-minute aim for CI, and wrote at most 5.5 GB; one of commit 2d44f47 passed in 26 minutes 35 seconds
([runs/ci.rst](runs/ci.rst)).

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
| designs/, signoff/ | sign-off design files, configurations and locked limits |
| doc/ | plan, interface specification, integration notes, review table |
| runs/ | run table, run records, sign-off record and pictures |
| tests/ | the four-state, event latency and scan testbenches, and the checks' bad cases in tests/cases/ |

# Girona-ED

Girona-ED is the eight-lane PAM4 error detector of an 800G BERT instrument ASIC. It checks PRBS13Q and PRBS31Q
patterns on eight 53.125 GBd receive lanes, with or without Gray coding and 1/(1+D) mod 4 precoding, and keeps
exact bit, bit-error and symbol-error counts, two 64-bin histograms per lane and a time-stamped capture ring that
also feeds a 64-bit event stream. A host reaches it over AHB-Lite. It is built on ASAP7 with a 1.35 GHz core
clock, as eight copies of one hardened lane partition (`ed_lane`) under the top (`girona_ed`) with 20 SRAM macros.

![girona_ed after routing](runs/girona_ed_routed.png)

## Status

**The lane's counting and lock rules are mended, and both levels are laid out anew and signed off on commit
450da58** (layout R14, [runs/lane-rules.rst](runs/lane-rules.rst)). An overflow while unlocked now restarts the
search as a flush does, so that no lock is taken ahead of a dropped word; a counter clear counts the check word of
its own cycle after the clear, so that a snapshot and a clear in one command lose no word; and LOCK_THRESHOLD is
compared only with the winner of all the search's rounds, when the last round ends. Each has a run in the bench
that fails on release 1.0's lane sources and passes on the RTL (`make lane-rules`; the last builds the lanes with
NUM_HYPOTHESES = 2). The lane is laid out anew at release 1.0's width and 0.810 um lower, and the block keeps
release 1.1's outline, pins and pin order. The block's hand-off constraints now carry the bounds of the crossings
inside its lanes (doc/integration.rst, section Clocks), and every layout stage counts both modes' constraints among
its inputs. Both levels' whole sign-off passed on R14 at commit 5a82e0e with `--record`, which renewed
[runs/signoff.csv](runs/signoff.csv). A fresh clone of commit 450da58, with the locked limits beside it, then ran
plain `make signoff` with exit 0 in 1 hour 8 minutes: SIGNOFF PASS ed_lane (28 passed) and SIGNOFF PASS girona_ed
(31 passed, the lock, [frozen] against release 1.1's finished block, equivalence with the RTL, the power goal, both
die-area goals and the record within 2% among them), then every one of the project's own checks, each rejecting its
bad cases, with the same GDS of both levels as R14's. Commits after 450da58 change records, comments and documents
only. No script or patch of an ECO or a metal change became unneeded with R14: the routed ECO stage (5_3_eco) runs
on both levels, and release 1.1's functional patch still builds release 1.1's block.

**Release 1.2 is commit b9af714** ([runs/release-1.2.rst](runs/release-1.2.rst)): memory clock gating, block
power 135.48 mW in the workload run, signed off on both levels, with release 1.0's lane. **Release 1.1 is commit
c3ee093** ([runs/release-1.1.rst](runs/release-1.1.rst)) and **release 1.0 is commit afb9a1d**
([runs/release.rst](runs/release.rst)). make rebuilds the blocks of releases 1.0 to 1.2 from this checkout, with
release 1.0's lane from its own copies of the two lane sources that changed (rtl/release-1.0), and `make
release-check` shows them equal to their hashes (release 1.2's in runs/release-1.2.sha256, whose GDS and DEF
hashes begin as those that runs/release-1.2.rst recorded). The RTL is frozen at commit 1fc70e9 with three changes since: GLOBAL_COMMAND (commit
f03621e), the memory clock gates (commit b808b62) and the lane's mends (commit 9807739)
([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). The testbench and model are no longer locked; they changed only for
the lane's mends. Release 1.2's figures come from run R13, this commit's from run R14 and its sign-off at commit
5a82e0e (both levels whole, with `--record`) unless a row names another source; [runs/index.rst](runs/index.rst)
has the table of all runs.

| Target (specification) | Release 1.2 (R13) | This commit (R14) | Source |
|---|---|---|---|
| Core clock 1.35 GHz at SS, 5% OCV, 3% setup uncertainty | lane setup +30.6 ps, top +35.9 ps | lane +28.3 ps, top +34.7 ps | sign-off slack |
| Hold, 8 ps uncertainty, SS, TT and FF, both modes | lane +10.6 ps, top +10.1 ps | lane +10.5 ps, top +10.5 ps (top's shift mode through the lanes' shift views) | sign-off slack |
| Forwarded-clock budget: insertion at most 120 ps, spread at most 60 ps, data within 60 ps of its clock | 97.8 to 108.5 ps, 10.5 ps, 41.7 ps | 97.9 to 109.0 ps, 10.9 ps, 42.4 ps, in all eight lane placements at SS (FF and TT pass too) | skew script |
| Receive capture hold margin (150 ps plus data delay less clock insertion) at FF | 124.9 ps in every placement, at rx_data[54] | 124.5 to 124.6 ps, at rx_data[71] | skew script |
| Reseed loop in one cycle at SS | +34.4 ps (release 1.0's lane) | +38.8 ps, u_checker.g_unit[1].u_hypothesis.expected[52] to expected[48] | the lane's sign-off database, SPEF and constraints at SS, read by a session of their own (runs/lane-rules.rst) |
| core_clk insertion at most 650 ps (380 ps in a lane) | 550.8 ps from the block pin, 232.3 ps within a lane | 558.0 ps, 239.1 ps | skew script |
| core_clk skew at most 60 ps in a partition, 120 ps across the block | top 31.6 ps, lane 15.7 ps, block 54.7 ps | top 25.4 ps, lane 13.8 ps, block 56.9 ps | skew script |
| Each memory clock pin at least 40 ps ahead of the registers that launch its inputs, at SS and FF | every one of the 36 pins 106.5 to 126.7 ps ahead at SS and 56.5 to 75.5 ps at FF | 97.7 to 124.6 ps at SS, 55.0 to 74.7 ps at FF | skew script |
| Clock slew at most 60 ps | lane 57.7 ps, top 34.2 ps; memory clock pins at most 33.4 ps at SS | lane 58.1 ps, top 33.2 ps; memory clock pins at most 33.0 ps at SS | sign-off clocks, memory timing |
| AHB-Lite 1,250 ps and event stream 300 ps port delays | met, flat timing +24.6 ps at SS and +10.2 ps at FF | met, flat timing +23.2 ps at SS and +10.5 ps at FF | sign-off and flat timing |
| Port insertion given per corner (mean at the port registers, SS / TT / FF) | core_clk at the stream registers 500.0 / 375.7 / 306.8 ps, hclk at the AHB-Lite registers 116.1 / 85.2 / 68.1 ps | 511.2 / 384.1 / 314.4 ps, 116.2 / 85.5 / 68.4 ps | port insertion |
| SLVT at most 32% of cells | lane 8.1%, top 5.6% | lane 11.2%, top 6.1% | Vt check |
| Lane utilization 66% (+/- 0.5 in the floorplan check) | 65.85% | 65.94% | floorplan check |
| Die area at most 7,650 um2 (lane) and 141,400 um2 (block) | 7,631.1 um2 (75.168 x 101.520 um), 141,104.5 um2 (702.432 x 200.880 um) | 7,570.2 um2 (75.168 x 100.710 um), block unchanged | sign-off goals |
| Channels between partitions at most 12 um | 10.368 um | unchanged | floorplan check |
| Static IR drop within 3% per rail, 1.0% in the lane and 2.0% at the top | lane 0.45%, top 0.72% (workload activity) | lane 0.44%, top 0.72% | sign-off ir |
| Global routing with no overflow | lane 1 edge over its adjusted capacity by one track at the first route; block 0 | lane 0, block 0, at the first route and after the incremental route | flow log |
| Block power at most 150 mW in the workload run at TT | 135.48 mW | 134.51 mW | sign-off power |
| Memory clocks: an edge in exactly the cycles of an access | 1,504 edges and 1,504 accesses over the 36 pins, none in another cycle | unchanged | memory activity check, RTL |
| Release 1.1's abstract kept | ports, pins, pin order and outline equal release 1.1's | unchanged | sign-off frozen |
| Event to bank write at most 6 core cycles, and hits on one bin counted exactly | 5 cycles for each of the 1,657 bin events written in the workload, errors and clear runs | unchanged | event latency check, RTL |
| Throughput at least 48 symbols a lane per core cycle | 48.000 | 48.000 | bench run +test=throughput |
| Lane cells (estimate 37,000) at NUM_HYPOTHESES = 8 | 29,571 synthesized | 29,717 | sign-off size |
| Coverage 90% of lines and branches | lane 97.6% and 96.7%, top 98.6% and 98.1% | lane 97.6% and 96.8%, top 98.6% and 98.1% | sign-off coverage |
| Mutants 85% of all (at least 26 of 30), 70% in control logic | lane 27 and 20 of 20, top 29 and 20 of 20 | lane 27 and 18 of 20, top 29 and 20 of 20 | sign-off mutants |

What is closed: the specification (doc/), the RTL, the reference model and testbench (all runs pass), the
constraints of both modes, and the flow by make through clock trees, routing, a routed ECO stage, fill, GDS and
the hand-off views (`make handoff`: each level's GDS, DEF, netlist, one SPEF for all corners, constraints as
resolved and referred to the clock pins at each corner, LEF abstract, pin order and a Liberty view per corner and
mode, the block's functional constraints with the 32 bounds of the crossings inside its lanes), with the lane's
capture tree and the top's core_clk trunk built by hand. For release 1.2 the flow places
each memory clock gate beside its memory's pin, gives the tree builder the memories' clock pins with an
insertion delay so that they are clocked ahead through their gates, and places the 130 spare cells in ten
clusters (doc/plan.rst, section Release 1.2). make still rebuilds release 1.1's block as a functional patch on
release 1.0's (section Release 1.1). The project's own checks run in `make signoff`: both releases' hashes, the
patched registers' slack on releases 1.0 and 1.1, setup, hold and clock slew at the memory clock gates and
memory inputs, floorplan and scan targets of both levels, the SLVT share, the four-state reset simulation, the
event-to-write latency and exact counting of the histogram banks, the memory clock edges against accesses,
GLOBAL_COMMAND in the bench against release 1.0's register block and the reset trials around it, the lane's
overflow, snapshot-and-clear and lock-threshold runs against release 1.0's lane sources, the mutant proofs, the
scan shift through every chain of both levels, the skew script with each memory's lead, flat timing across the
hierarchy in both modes at SS and FF on the hand-off's constraints (failing unless they carry the lanes'
crossing bounds), and equivalence of both levels' last netlists to the RTL; `make handoff` fails unless the
block's functional constraints carry those bounds. Each is seen to fail on a bad case, and all passed on R14
(commit 5a82e0e, in the build folder that holds it) and on the clean checkout of commit 450da58.

What is open:
- The block holds 5,147 hold buffers on R14, against 4,833 on R13 (release 1.2) and 3,515 in release 1.1. The
  tree builder, with the memories' clock pins asking for an early clock, puts the top's registers later against
  the lanes, and hold repair fills the lane-to-register-block paths
  ([runs/release-1.2-layout.rst](runs/release-1.2-layout.rst)).
- The block's mutant check counts one survivor, mutant 5: bank 3's interval write gate left open, which writes
  nothing and changes only power. `make mutant-proofs` proves that the memory's writes are unchanged in
  functional mode, and `make memory-activity` rejects gates left open, but the sign-off's count reads neither,
  and the bench cannot see power. In scan shift the open gate lets the memory take writes that the design's
  closed gate blocks, which the bin valid bits mask after the core reset (runs/mutants.rst).
- The lane's mutant check counts five survivors (runs/mutants.rst, section Lane of layout R14): mutant 1 is
  caught by `+test=long_handover`, a run too long for the sign-off's bench; mutants 5 and 8 are proved equal by
  `make mutant-proofs`; mutant 103 (a finalist of the search's last pick never picked) changes nothing with the
  eight hypothesis units that the sign-off's bench builds, and the threshold_change run of `make lane-rules`,
  with lanes of two units, catches it as modelled by hand; mutant 99 (the tracker's idle count wrapping instead
  of holding) is equivalent by reasoning, with no proof. The check does not read these answers.
- The search's rounds are run at NUM_HYPOTHESES = 2 only by `make lane-rules` in the project's simulator,
  which sets the lanes' parameter by defparam; the sign-off's bench, in a simulator that takes no parameter two
  instances down, builds the lanes with eight units.
- The figures of the first dropped word at 985 ps (doc/plan.rst, section Throughput figure) and of the bin
  event latency (doc/interface.rst, section Events) were measured with a copy of the bench that is not
  committed, and the reseed loop's slack with a timing session of its own on the sign-off's database; each is
  described in runs/lane-rules.rst.
- The block's power at full memory activity (an event on every lane in every cycle) is computed, not measured:
  about 266 mW from the memories' Liberty figures, up to 290 mW if every memory data pin also toggled in every
  cycle; release 1.1's 1.93% drop is its bound (doc/integration.rst).
- The lane's clock slew at TT is 58.1 ps against 60.
- The lane's sign-off RTL check notes in every run that 127 of its 15,368 compare points (the hypothesis units'
  group_errors registers) rest on 20,000 random cycles rather than a proof; `make equiv` proves the lane's
  netlist equal to its RTL in full.
- The flow times shift mode through the lanes' functional arcs (the place-and-route session links a lane to
  its first view; see tools/README.rst); only the block's sign-off reads the shift views.
- The place-and-route tool's extraction reads some long thin wires lighter than the sign-off's (21.7 ps
  against 57.7 ps on one clock wire on R8), and it does not read via resistance set on the technology's cut
  layers, so the flow's routed slack is an estimate of the sign-off's.
- The hand-off constraints referred to the clock pins take the insertion midway between early and late, so
  their slack at the AHB-Lite and stream ports differs from the resolved constraints' by up to 38.5 ps at SS on
  R14 (39.3 ps on R13; the port insertion check measures and bounds it); the resolved constraints are the
  reference. The chip takes this commit's own views and constraints (doc/integration.rst).
- The block's own timing views, abstract and hand-off constraints, the lanes' crossing bounds among them, are
  built (`make handoff`) but no level above has read them.
- The bench's runs took 45 s (block) and 50 s (lane) in the R14 sign-off, over the 40 s after which the
  sign-off notes that gate simulation and mutants slow down.
- The corners run kills mutants 104 and 110 of release 1.2's block draw only when a bubble meets the gearbox at
  a fill of 96 or 112 symbols, which no port shows (runs/mutants.rst).
- CI misses its 30-minute aim after three attempts. Its best time is 31 minutes 11 seconds (commit 3db1821, on
  the earlier build machine). On the present machine commit fc0c7fe took 42 minutes 14 seconds: the block is
  routed 8.5 minutes in, and the sign-off's constraint audit of the routed block starts 15 minutes in and runs
  23 and 27 minutes in its two modes, each in one thread. Starting the block's gates before release 1.1 is built
  (34 minutes 50 seconds) and running every other branch at the lowest priority (43 minutes 58 seconds) did not
  shorten it, and both were taken back (runs/ci.rst). A trial of commit 963f3d2 (R14) passed in 35 minutes 34
  seconds, the block's constraint audit alone 26.4 minutes after release 1.1's block, which its gates wait for,
  was built 9 minutes in.
- The bench asserts hresetn in each second cycle of a GLOBAL_COMMAND write, but no core reset during one,
  since counters and snapshots are zero after any core reset and no port can tell the outcomes apart.

## Use

    make layout              # this commit's lane and block to GDS; build/ed_lane, build/girona_ed
    make releases            # releases 1.0 to 1.2 of the block and release 1.0's lane, in build/release-1.0 to build/release-1.2
    make release-check       # the three releases and release 1.0's lane against their hashes
    make handoff             # each level's GDS, DEF, netlist, SPEF, SDC (also by corner), LEF abstract, pin order and Liberty
    make port-insertion      # clock insertion at the port budgets' reference registers, and the SDC by corner
    make signoff             # layout, the whole sign-off of both levels, then the project's own checks
    make skew                # clock insertion, skew and each memory's lead, flat, at SS, FF and TT
    make memory-timing       # setup, hold and clock slew at the memory clock gates and memory inputs
    make memory-activity     # memory clock edges against accesses in the workload on the RTL, with its bad cases
    make eco-timing          # setup at SS and hold at FF at the patched registers, on releases 1.0 and 1.1
    make event-latency       # event-to-write latency and exact bin counts on the RTL, with its bad cases
    make global-command      # GLOBAL_COMMAND and reset runs on the RTL, and their failure on bad register blocks
    make lane-rules          # the bench's overflow, snapshot-and-clear and lock-threshold runs, and their failure on release 1.0's lane
    make mutant-proofs       # the proofs that stand for surviving mutants, with their bad cases
    make pictures            # layout pictures of the routed levels, the block's spares and memory clock gates marked
    make ci                  # the test command

This commit's lane and block (`build/ed_lane`, `build/girona_ed`) are laid out from their own synthesis. Release
1.0's block (`build/release-1.0/girona_ed`) is built from its own register block in rtl/release-1.0, release
1.1's (`build/release-1.1/girona_ed`, `make release-1.1-final`) is release 1.0's routed block with the
functional patch of stage `5_4_functional_eco`, from release 1.1's sources in rtl/release-1.1, and release 1.2's
(`build/release-1.2/girona_ed`, `make release-1.2-final`) is laid out from its own synthesis with its spare
cells and memory clock lead. All three keep release 1.0's lane (`build/release-1.0/ed_lane`, `make
release-lane`), which builds from its own copies of ed_search and ed_checker in rtl/release-1.0. The block's
sign-off reads release 1.1's finished block for its [frozen] check, so `make signoff` builds it too.

`make signoff` runs the sign-off with `SIGNOFF_CORES` jobs, by default the machine's cores up to 10, and the
layout with `THREADS` threads (8). At these defaults a clean checkout of release 1.1 took from 1 hour 17 minutes
(commit c3ee093, its last 19 minutes beside another sign-off run, runs/release-1.1.rst) to 2 hours 8 minutes
(commit a3f57e6) on a machine of 15 cores and 47 GB, and a clean checkout of release 1.2 from 1 hour 17 minutes
(commit b9af714) to 1 hour 24 minutes (commit 4a3d52d, on the present machine of the same size), and a clean
checkout of commit 450da58 (R14, with release 1.0's lane and release 1.2's block rebuilt too) 1 hour 8 minutes.
At 4 jobs,
release 1.0's default, release 1.0 took 130 minutes, and at 10 jobs 66 minutes (runs/release.rst). Nearly all of
the time goes to the whole sign-offs: on R14 at 10 jobs the lane's took 11 minutes and the block's 38,
most of it the block's constraint audit, the mutant check and the design-rule deck. It
runs faster with more jobs where memory allows, and in a build folder that already holds the layout, since make
redoes a stage only when the content of its inputs changes.

`make ci` is what `.ci/run` calls, once it has found at least 8 GB free for the build. It runs, side by side,
`signoff run --only lock,design,bench,coverage,mutants` on the lane (3 cores) and on the block (4 cores), and
the flow at full size to GDS on both levels (8 threads), releases 1.0 and 1.1 of the block and release 1.0's
lane included. As soon as
the lane is routed, `signoff run --early` runs on each level, the sign-off's placement, macro, grid, routing,
constraint, slack and [frozen] checks run on the lane against the pending list `tb/pending`, and the memory
activity check runs. The same checks run on the block once it is routed, and beside them the floorplan check on
the routed levels, both releases' hashes, the skew script with each memory's lead and the equivalence check,
each also against its bad cases. CI fails if any of these fails. A trial of `.ci/run` from a fresh clone of
commit 3db1821 with an empty HOME passed (exit 0) in 31 minutes 11 seconds and wrote at most 6.4 GB: 1 minute 11
seconds over the 30-minute aim, which the block's constraint audit (25 minutes after the block is routed) sets.
On the present machine a trial of commit fc0c7fe, with the same branches, passed in 42 minutes 14 seconds, its
audit alone 27 minutes, and a trial of commit 963f3d2 (R14, release 1.0's lane and release 1.2's block built too)
passed in 35 minutes 34 seconds, its audit 26.4 minutes, and wrote 7.7 GB. Release 1.1's last trial, of commit
2d44f47, took 26 minutes 35 seconds ([runs/ci.rst](runs/ci.rst)).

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
| tests/ | the four-state, event latency, memory activity and scan testbenches, and the checks' bad cases in tests/cases/ |

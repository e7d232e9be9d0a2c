include tools/tools.mk

LEVELS := ed_lane girona_ed
BUILD := build
SIGNOFF := signoff
# sign-off jobs: the machine's cores, at most 10
SIGNOFF_CORES ?= $(shell n=$$(nproc); echo $$(( n < 10 ? n : 10 )))
THREADS ?= 8
export THREADS

.PHONY: eco-timing release-1.0-hashes release-1.1-hashes release-1.2-hashes release-check memory-timing all synth place layout port-insertion handoff early bench signoff flow-checks equiv skew flat-timing ci ci-flow ci-flow-lane ci-flow-block ci-flow-layout ci-bench-ed_lane ci-bench-girona_ed check-floorplan check-vt xprop event-latency memory-activity global-command lane-rules mutant-proofs scan-flush pictures clean FORCE
.DELETE_ON_ERROR:

all: place

# the project's own checks, on the routed levels unless CHECK_STAGE names another stage
CHECK_STAGE ?= 6_final
check_files = $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(CHECK_STAGE).$(1))

# sources of a level, as its design file lists them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# content stamps
# A stamp holds the hash of a stage's command and of the contents of what it reads, and is rewritten only when that
# hash changes. Make then redoes a stage when an input's content changes, not when a file is merely touched.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# a stage of a level: name, inputs, outputs, command and log
define stage
$(BUILD)/$(1)/stamps/$(2).sha256: FORCE $(3)
	$$(call stamp,$(5),$(3))

$(4) &: $(BUILD)/$(1)/stamps/$(2).sha256
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(1): $(2)"
	@$(5) || { tail -n 30 $(6); exit 1; }
endef

# synthesis
# A level may stand under a release's folder (release-1.0/girona_ed): its design file lies in the same folder
# under designs/, and its scripts and constraints are the level's own.
level_name = $(notdir $(1))
level_root = $(if $(filter-out ./,$(dir $(1))),BUILD_ROOT=$(BUILD)/$(patsubst %/,%,$(dir $(1))) )

define synthesis
$(call stage,$(1),1_synth,tools/synth.tcl designs/$(1).json constraints/$(call level_name,$(1))_func.sdc $(call design_files,$(1)),\
  $(BUILD)/$(1)/1_synth.v,\
  $(SYNTH) $(call level_name,$(1)) $(BUILD)/$(1)/1_synth.v $(call design_files,$(1)) > $(BUILD)/$(1)/reports/1_synth.rpt 2> $(BUILD)/$(1)/logs/1_synth.log,\
  $(BUILD)/$(1)/logs/1_synth.log)
endef

# layout stages, each reading the file of the one before
# Every stage after the floorplan reads the constraints of both modes, so both count as its inputs.
layout_common = flow/settings.tcl tools/layout_hooks.tcl flow/$(call level_name,$(1)).tcl \
  $(foreach mode,func shift,constraints/$(call level_name,$(1))_$(mode).sdc)
# the lane under a block: this release's, or release 1.0's for a block under a release's folder
lane_level = $(if $(filter release-%,$(1)),release-1.0/ed_lane,ed_lane)
lane_views = $(BUILD)/$(call lane_level,$(1))/ed_lane.lef \
  $(foreach corner,SS FF,$(foreach mode,func shift,$(BUILD)/$(call lane_level,$(1))/ed_lane_$(corner)_$(mode).lib))
level_inputs = $(layout_common) $(if $(filter girona_ed,$(call level_name,$(1))),$(call lane_views,$(1)) flow/spare_cells.tcl)
layout_command = $(call level_root,$(1))$(call level_options,$(1))LEVEL=$(call level_name,$(1)) $(PNR) $(PNR_OPTIONS) flow/$(2).tcl > $(BUILD)/$(1)/logs/$(3).log 2>&1

# The block of this release gets spare cells in its placement (release 1.1's came with its patch), and the tree
# builder reads the memories' clock pins with an insertion delay, so that they are clocked ahead through their gates.
# The lane of this release aims the placer's swelling of cells at 90% of the routing capacity: at the placer's
# default of 100%, every lane layout left one M4 gcell edge one track over its adjusted capacity after global
# routing, in one cluster of logic that read 108% of what detailed routing can fill. Its rows follow its own
# placed growth, 7.0% (4,888.2 um2 of cells and taps over 4,569.8 um2 synthesized with scan flops in its first
# layout at release 1.0's outline, where it filled 65.34% of the core), and it keeps release 1.0's width of
# 75.168 um, for which the block's outline, which the block keeps from release 1.1, was built. Release 1.0's lane
# keeps the defaults.
level_options = $(if $(filter girona_ed $(RELEASE_1_2),$(1)),SPARE_CELLS=1 MEMORY_CLOCK_LEAD=1 )$(if $(filter ed_lane,$(1)),ROUTABILITY_TARGET=0.9 PLACED_GROWTH=0.070 LANE_WIDTH=75.168 )

define layout
$(call stage,$(1),2_1_floorplan,flow/floorplan.tcl flow/$(call level_name,$(1))_floorplan.tcl $(BUILD)/$(1)/1_synth.v $(call level_inputs,$(1)),\
  $(BUILD)/$(1)/2_1_floorplan.odb,$(call layout_command,$(1),floorplan,2_1_floorplan),$(BUILD)/$(1)/logs/2_1_floorplan.log)
$(call stage,$(1),2_2_scan,flow/scan_swap.tcl $(BUILD)/$(1)/2_1_floorplan.odb $(call level_inputs,$(1)),\
  $(BUILD)/$(1)/2_2_scan.odb,$(call layout_command,$(1),scan_swap,2_2_scan),$(BUILD)/$(1)/logs/2_2_scan.log)
$(call stage,$(1),2_3_pdn,flow/pdn.tcl $(wildcard flow/$(call level_name,$(1))_pdn.tcl) $(BUILD)/$(1)/2_2_scan.odb $(call level_inputs,$(1)),\
  $(BUILD)/$(1)/2_3_pdn.odb,$(call layout_command,$(1),pdn,2_3_pdn),$(BUILD)/$(1)/logs/2_3_pdn.log)
$(call stage,$(1),3_1_gpl,flow/global_place.tcl $(BUILD)/$(1)/2_3_pdn.odb $(call level_inputs,$(1)),\
  $(BUILD)/$(1)/3_1_gpl.odb,$(call layout_command,$(1),global_place,3_1_gpl),$(BUILD)/$(1)/logs/3_1_gpl.log)
$(call stage,$(1),3_2_stitch,flow/scan_stitch.tcl $(BUILD)/$(1)/3_1_gpl.odb $(call level_inputs,$(1)),\
  $(BUILD)/$(1)/3_2_stitch.odb,$(call layout_command,$(1),scan_stitch,3_2_stitch),$(BUILD)/$(1)/logs/3_2_stitch.log)
$(call stage,$(1),3_3_place,flow/place.tcl $(wildcard flow/$(call level_name,$(1))_place.tcl) $(BUILD)/$(1)/3_2_stitch.odb $(call level_inputs,$(1)),\
  $(BUILD)/$(1)/3_3_place.odb $(BUILD)/$(1)/3_3_place.def $(BUILD)/$(1)/3_3_place.v,\
  $(call layout_command,$(1),place,3_3_place),$(BUILD)/$(1)/logs/3_3_place.log)
$(call stage,$(1),4_1_cts,flow/cts.tcl flow/$(call level_name,$(1))_clock.tcl $(BUILD)/$(1)/3_3_place.odb $(call level_inputs,$(1)),\
  $(BUILD)/$(1)/4_1_cts.odb,$(call layout_command,$(1),cts,4_1_cts),$(BUILD)/$(1)/logs/4_1_cts.log)
$(call stage,$(1),5_1_grt,flow/global_route.tcl $(BUILD)/$(1)/4_1_cts.odb $(call level_inputs,$(1)),\
  $(BUILD)/$(1)/5_1_grt.odb,$(call layout_command,$(1),global_route,5_1_grt),$(BUILD)/$(1)/logs/5_1_grt.log)
$(call stage,$(1),5_2_route,flow/detail_route.tcl $(BUILD)/$(1)/5_1_grt.odb $(call level_inputs,$(1)),\
  $(BUILD)/$(1)/5_2_route.odb,$(call layout_command,$(1),detail_route,5_2_route),$(BUILD)/$(1)/logs/5_2_route.log)
$(call stage,$(1),5_3_eco,flow/eco.tcl $(BUILD)/$(1)/5_2_route.odb $(call level_inputs,$(1)),\
  $(BUILD)/$(1)/5_3_eco.odb,$(call layout_command,$(1),eco,5_3_eco),$(BUILD)/$(1)/logs/5_3_eco.log)
$(call finish,$(1),5_3_eco)
endef

# fill, GDS, extraction and the resolved constraints, from the stage that the second argument names
define finish
$(call stage,$(1),6_final,flow/finish.tcl $(BUILD)/$(1)/$(2).odb $(call level_inputs,$(1)) $(if $(filter girona_ed,$(call level_name,$(1))),$(BUILD)/$(call lane_level,$(1))/6_final.gds constraints/girona_ed_lane_crossings.sdc),\
  $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/6_final.spef $(BUILD)/$(1)/6_final_func.sdc $(BUILD)/$(1)/6_final_shift.sdc,\
  $(if $(filter-out 5_3_eco,$(2)),FINISH_FROM=$(2) )$(call layout_command,$(1),finish,6_final),$(BUILD)/$(1)/logs/6_final.log)
endef

# Earlier releases of the block, which make rebuilds under their own folders: release 1.0's block from its design
# file, release 1.1's as a functional patch on release 1.0's routed and repaired block before fill, from release
# 1.1's register block, and release 1.2's from its own synthesis, with its spare cells and memory clock lead. The
# block of this commit is laid out anew from its own synthesis. Releases 1.0 to 1.2 keep release 1.0's lane, which
# make builds from its own design file in release-1.0/ed_lane; the folders of releases 1.1 and 1.2 refer to it.
RELEASE_1_0 := release-1.0/girona_ed
RELEASE_1_1 := release-1.1/girona_ed
RELEASE_1_2 := release-1.2/girona_ed
RELEASE_LANE := release-1.0/ed_lane
ECO_REGISTERS := u_regs\.cmd_(snapshot|clear)\[[0-7]\].*

# A build folder from before release 1.0's lane had a folder of its own holds a link there to this release's lane.
$(shell [ -L $(BUILD)/$(RELEASE_LANE) ] && rm $(BUILD)/$(RELEASE_LANE))

$(BUILD)/release-1.1/ed_lane $(BUILD)/release-1.2/ed_lane:
	@mkdir -p $(@D)
	@ln -sfn ../$(RELEASE_LANE) $@

$(BUILD)/$(RELEASE_1_1)/1_synth.v: | $(BUILD)/release-1.1/ed_lane
$(BUILD)/$(RELEASE_1_2)/1_synth.v: | $(BUILD)/release-1.2/ed_lane

$(eval $(call stage,$(RELEASE_1_1),5_4_patch,flow/functional_eco.py $(BUILD)/$(RELEASE_1_1)/1_synth.v $(BUILD)/$(RELEASE_1_0)/1_synth.v,\
  $(BUILD)/$(RELEASE_1_1)/5_4_patch.tcl,\
  python3 flow/functional_eco.py --new $(BUILD)/$(RELEASE_1_1)/1_synth.v --old $(BUILD)/$(RELEASE_1_0)/1_synth.v \
    --registers "$(ECO_REGISTERS)" --out $(BUILD)/$(RELEASE_1_1)/5_4_patch.tcl > $(BUILD)/$(RELEASE_1_1)/logs/5_4_patch.log 2>&1,\
  $(BUILD)/$(RELEASE_1_1)/logs/5_4_patch.log))

$(eval $(call stage,$(RELEASE_1_1),5_4_functional_eco,flow/functional_eco.tcl $(BUILD)/$(RELEASE_1_1)/5_4_patch.tcl $(BUILD)/$(RELEASE_1_0)/5_3_eco.odb $(call level_inputs,$(RELEASE_1_1)),\
  $(BUILD)/$(RELEASE_1_1)/5_4_functional_eco.odb,\
  cp $(BUILD)/$(RELEASE_1_0)/5_3_eco.odb $(BUILD)/$(RELEASE_1_1)/5_3_eco.odb && ECO_PATCH=$(BUILD)/$(RELEASE_1_1)/5_4_patch.tcl $(call layout_command,$(RELEASE_1_1),functional_eco,5_4_functional_eco),\
  $(BUILD)/$(RELEASE_1_1)/logs/5_4_functional_eco.log))

# abstract, pin order and Liberty views of a level, one corner and one mode a session
view_corners := SS TT FF
view_modes := func shift
abstract_command = CORNER=$(2) MODE=$(3) $(call level_root,$(1))LEVEL=$(call level_name,$(1)) $(PNR) $(PNR_OPTIONS) flow/abstract.tcl \
  > $(BUILD)/$(1)/logs/abstract_$(2)_$(3).log 2>&1
# the top's views at TT also read the lanes' TT views, which its layout does not
abstract_inputs = flow/abstract.tcl $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef $(call level_inputs,$(1)) \
  $(if $(filter girona_ed,$(call level_name,$(1))),$(foreach mode,$(view_modes),$(BUILD)/$(call lane_level,$(1))/ed_lane_TT_$(mode).lib))
level_views = $(foreach corner,$(view_corners),$(foreach mode,$(view_modes),$(BUILD)/$(1)/$(call level_name,$(1))_$(corner)_$(mode).lib))

define abstract
$(call stage,$(1),abstract_SS_func,$(call abstract_inputs,$(1)),\
  $(BUILD)/$(1)/$(call level_name,$(1)).lef $(BUILD)/$(1)/$(call level_name,$(1))_SS_func.lib $(BUILD)/$(1)/$(call level_name,$(1))_pins.txt,\
  $(call abstract_command,$(1),SS,func),$(BUILD)/$(1)/logs/abstract_SS_func.log)
$(foreach view,TT_func FF_func SS_shift TT_shift FF_shift,
$(call stage,$(1),abstract_$(view),$(call abstract_inputs,$(1)),\
  $(BUILD)/$(1)/$(call level_name,$(1))_$(view).lib,$(call abstract_command,$(1),$(word 1,$(subst _, ,$(view))),$(word 2,$(subst _, ,$(view)))),$(BUILD)/$(1)/logs/abstract_$(view).log))
endef

$(foreach level,$(LEVELS) $(RELEASE_LANE),$(eval $(call abstract,$(level))))

$(foreach level,$(LEVELS) $(RELEASE_LANE) $(RELEASE_1_0) $(RELEASE_1_1) $(RELEASE_1_2),$(eval $(call synthesis,$(level))))
$(foreach level,$(LEVELS) $(RELEASE_LANE) $(RELEASE_1_0) $(RELEASE_1_2),$(eval $(call layout,$(level))))
$(eval $(call finish,$(RELEASE_1_1),5_4_functional_eco))

# stage targets by level
stage_names := synth floorplan scan pdn gpl stitch place cts grt route eco final
stage_files := 1_synth.v 2_1_floorplan.odb 2_2_scan.odb 2_3_pdn.odb 3_1_gpl.odb 3_2_stitch.odb 3_3_place.odb \
  4_1_cts.odb 5_1_grt.odb 5_2_route.odb 5_3_eco.odb 6_final.odb
$(foreach index,1 2 3 4 5 6 7 8 9 10 11 12,$(foreach level,ed_lane girona_ed release-1.0 release-1.2,$(eval \
  .PHONY: $(level)-$(word $(index),$(stage_names)))$(eval \
  $(level)-$(word $(index),$(stage_names)): $(BUILD)/$(if $(filter release-%,$(level)),$(level)/girona_ed,$(level))/$(word $(index),$(stage_files)))))

.PHONY: release-1.1-synth release-1.1-eco release-1.1-final releases
release-1.1-synth: $(BUILD)/$(RELEASE_1_1)/1_synth.v
release-1.1-eco: $(BUILD)/$(RELEASE_1_1)/5_4_functional_eco.odb
release-1.1-final: $(BUILD)/$(RELEASE_1_1)/6_final.odb

# the blocks of releases 1.0 to 1.2, and release 1.0's lane with its views
.PHONY: release-lane
release-lane: $(BUILD)/$(RELEASE_LANE)/6_final.odb $(call level_views,$(RELEASE_LANE))
releases: release-lane release-1.0-final release-1.1-final release-1.2-final

$(foreach level,$(LEVELS),$(eval .PHONY: $(level)-abstract)$(eval \
  $(level)-abstract: $(call level_views,$(level))))

# whole flow
synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/1_synth.v)

place: ed_lane-place release-1.0-place

# both levels to GDS, the lane's views from its routed layout first
layout: ed_lane-final ed_lane-abstract girona_ed-final

# constraints and taps on each level's placed layout, or on its netlist before there is one
early_run = database=$(BUILD)/$(1)/3_3_place.def; \
	  [ -f $$database ] || database=$(BUILD)/$(1)/1_synth.v; \
	  echo "$(1): early checks on $$database"; \
	  $(SIGNOFF) run signoff/$(1).toml --early $$database -j $(SIGNOFF_CORES) --out $(BUILD)/signoff-runs/$(1)-early

early:
	@status=0; $(foreach level,$(LEVELS),{ $(call early_run,$(level)); } || status=1;) exit $$status

# design file, bench, coverage and mutants on the RTL
BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench:
	@status=0; for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only $(BENCH_CHECKS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff-runs/$$level-bench || status=1; \
	done; exit $$status

# whole sign-off from the routed levels, lane first, into the default folders that the top's level check reads,
# then the project's own checks
signoff: layout releases
	@status=0; \
	$(SIGNOFF) run signoff/ed_lane.toml -j $(SIGNOFF_CORES) || status=1; \
	$(SIGNOFF) run signoff/girona_ed.toml -j $(SIGNOFF_CORES) || status=1; \
	for check in release-check eco-timing memory-timing check-floorplan check-vt xprop event-latency memory-activity global-command lane-rules mutant-proofs scan-flush skew flat-timing equiv; do \
	  $(MAKE) --no-print-directory $$check FLOORPLAN_STAGE=6_final || status=1; \
	done; exit $$status

# the flow's own gate on each routed level: unconstrained endpoints, constraints that match nothing, macros,
# supplies, unrouted nets, router markers, slack and, on the block, the ports, pins, pin order and outline that it
# keeps of release 1.1, each failing unless the pending list names it
flow_checks = placement,macros,grid,routing,constrained,sdc,slack,frozen

flow_checks_run = $(SIGNOFF) run signoff/$(1).toml --only $(flow_checks) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff-runs/$(1)-flow

flow-checks: layout release-1.1-final
	@status=0; $(foreach level,$(LEVELS),$(call flow_checks_run,$(level)) || status=1;) exit $$status

# floorplan and scan targets on each level's routed layout, or on the stage that FLOORPLAN_STAGE names, and the
# check's own bad case, which must fail; the lane's utilization counts every placed cell of that stage
FLOORPLAN_STAGE ?= 6_final

check-floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(FLOORPLAN_STAGE).def)
	@status=0; for level in $(LEVELS); do \
	  FLOORPLAN_DEF=$(BUILD)/$$level/$(FLOORPLAN_STAGE).def LEVEL=$$level $(PNR) $(PNR_OPTIONS) scripts/check_floorplan.tcl \
	    > $(BUILD)/$$level/logs/check_floorplan.log 2>&1 \
	    && echo "$$level: floorplan check passed" \
	    || { echo "$$level: floorplan check failed"; grep FAIL $(BUILD)/$$level/logs/check_floorplan.log; status=1; }; \
	done; \
	if LEVEL=ed_lane FLOORPLAN_DEF=tests/cases/ed_lane_bad_floorplan.def $(PNR) $(PNR_OPTIONS) scripts/check_floorplan.tcl \
	    > $(BUILD)/ed_lane/logs/check_floorplan_bad_case.log 2>&1; then \
	  echo "floorplan check passed its bad case"; status=1; \
	else \
	  echo "floorplan check rejected its bad case"; \
	fi; exit $$status

# equivalence of each level's last netlist to its RTL, and the check's bad case, which must fail
equiv: $(call check_files,v)
	@status=0; for level in $(LEVELS); do \
	  $(EQUIV) $$level --netlist $(BUILD)/$$level/$(CHECK_STAGE).v --work $(BUILD)/equiv/$$level || status=1; \
	done; \
	$(EQUIV) ed_lane --netlist $(BUILD)/ed_lane/$(CHECK_STAGE).v --work $(BUILD)/equiv/ed_lane_bad_case \
	  --bad-case status_locked || status=1; \
	exit $$status

# clock skew of the flat design at each corner, with each memory clock pin's lead, and the check's own bad cases,
# which must fail on lane 3 and on bank 3's transition table read clock
skew: girona_ed-final
	@status=0; for corner in SS FF TT; do \
	  log=$(BUILD)/girona_ed/logs/clock_skew_$$corner.log; \
	  CORNER=$$corner LEVEL=girona_ed $(PNR) $(PNR_OPTIONS) scripts/clock_skew.tcl > $$log 2>&1 \
	    && echo "clock skew at $$corner passed" \
	    || { echo "clock skew at $$corner failed"; grep FAIL $$log; status=1; }; \
	done; \
	log=$(BUILD)/girona_ed/logs/clock_skew_bad_case.log; \
	if SDC_FILE=tests/cases/skew_slow_capture_clock.sdc LEVEL=girona_ed $(PNR) $(PNR_OPTIONS) scripts/clock_skew.tcl \
	    > $$log 2>&1; then \
	  echo "clock skew passed its bad case"; status=1; \
	elif grep -q "^FAIL: u_lane_3 forwarded-clock insertion" $$log; then \
	  echo "clock skew rejected its bad case"; \
	else \
	  echo "clock skew failed its bad case for another cause"; tail -n 5 $$log; status=1; \
	fi; \
	log=$(BUILD)/girona_ed/logs/clock_skew_bad_memory_case.log; \
	if CORNER=FF SDC_FILE=tests/cases/skew_late_memory_gate.sdc LEVEL=girona_ed $(PNR) $(PNR_OPTIONS) scripts/clock_skew.tcl \
	    > $$log 2>&1; then \
	  echo "clock skew passed its bad memory case"; status=1; \
	elif grep -q "^FAIL: u_bank_3.u_transition_ram.u_macro/rclk leads its launching registers by" $$log; then \
	  echo "clock skew rejected its bad memory case"; \
	else \
	  echo "clock skew failed its bad memory case for another cause"; tail -n 5 $$log; status=1; \
	fi; exit $$status

# setup and hold of the flat design in both modes at both corners, and the check's own bad case, which must
# fail hold in lane 6
flat-timing: girona_ed-final
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  log=$(BUILD)/girona_ed/logs/flat_timing_$${mode}_$$corner.log; \
	  MODE=$$mode CORNER=$$corner LEVEL=girona_ed $(PNR) $(PNR_OPTIONS) scripts/flat_timing.tcl > $$log 2>&1 \
	    && echo "flat timing in $$mode mode at $$corner passed" \
	    || { echo "flat timing in $$mode mode at $$corner failed"; grep FAIL $$log; status=1; }; \
	done; done; \
	log=$(BUILD)/girona_ed/logs/flat_timing_bad_case.log; \
	if SDC_FILE=tests/cases/flat_late_fifo_clock.sdc LEVEL=girona_ed $(PNR) $(PNR_OPTIONS) scripts/flat_timing.tcl \
	    > $$log 2>&1; then \
	  echo "flat timing passed its bad case"; status=1; \
	elif grep -Eq "^fwd_clk_6 +[^ ]+ +-" $$log; then \
	  echo "flat timing rejected its bad case"; \
	else \
	  echo "flat timing failed its bad case for another cause"; tail -n 5 $$log; status=1; \
	fi; exit $$status

# insertion at the port budgets' reference registers, and each mode's resolved constraints referred to the clock
# pins with it, one corner and one mode a session
insertion_command = CORNER=$(2) MODE=$(3) LEVEL=$(1) $(PNR) $(PNR_OPTIONS) scripts/port_insertion.tcl \
  > $(BUILD)/$(1)/logs/port_insertion_$(3)_$(2).log 2>&1
insertion_inputs = scripts/port_insertion.tcl flow/settings.tcl tools/layout_hooks.tcl flow/$(1).tcl \
  $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef $(BUILD)/$(1)/6_final_$(3).sdc \
  $(if $(filter girona_ed,$(1)),$(BUILD)/ed_lane/ed_lane_$(2)_$(3).lib)
corner_constraints = $(foreach corner,$(view_corners),$(foreach mode,$(view_modes),$(BUILD)/$(1)/6_final_$(mode)_$(corner).sdc))

define insertion
$(foreach corner,$(view_corners),$(foreach mode,$(view_modes),
$(call stage,$(1),port_insertion_$(mode)_$(corner),$(call insertion_inputs,$(1),$(corner),$(mode)),\
  $(BUILD)/$(1)/6_final_$(mode)_$(corner).sdc $(BUILD)/$(1)/reports/port_insertion_$(mode)_$(corner).rpt,\
  $(call insertion_command,$(1),$(corner),$(mode)),$(BUILD)/$(1)/logs/port_insertion_$(mode)_$(corner).log)))
endef

$(foreach level,$(LEVELS),$(eval $(call insertion,$(level))))

# the per-corner constraints of both levels, then the check's own bad case, constraints as resolved on another
# layout whose reference registers this one lacks, which must fail
port-insertion: $(foreach level,$(LEVELS),$(call corner_constraints,$(level)))
	@constraints=$(BUILD)/girona_ed/reports/port_insertion_bad_case_input.sdc; \
	log=$(BUILD)/girona_ed/logs/port_insertion_bad_case.log; \
	sed 's/-reference_pin \[get_pins {/&missing_/' $(BUILD)/girona_ed/6_final_func.sdc > $$constraints; \
	if RESOLVED_SDC=$$constraints LABEL=bad_case CORNER=SS LEVEL=girona_ed $(PNR) $(PNR_OPTIONS) scripts/port_insertion.tcl \
	    > $$log 2>&1; then \
	  echo "port insertion passed its bad case"; exit 1; \
	elif grep -q "^FAIL: reference pin missing_" $$log; then \
	  echo "port insertion rejected its bad case"; \
	else \
	  echo "port insertion failed its bad case for another cause"; tail -n 5 $$log; exit 1; \
	fi

# hand-off views of both levels: GDS, DEF, netlist, the one SPEF, the abstract and pin order, a Liberty view per
# corner and mode, and the constraints of both modes as resolved on the layout and referred to the clock pins at
# each corner
HANDOFF := $(BUILD)/handoff
handoff_inputs = $(foreach kind,gds def v spef,$(BUILD)/$(1)/6_final.$(kind)) $(BUILD)/$(1)/$(1).lef \
  $(BUILD)/$(1)/$(1)_pins.txt $(call level_views,$(1)) $(foreach mode,$(view_modes),$(BUILD)/$(1)/6_final_$(mode).sdc) \
  $(call corner_constraints,$(1))
handoff_views = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).def $(1).v $(1)_all_corners.spef $(1).lef $(1)_pins.txt \
  $(foreach mode,$(view_modes),$(1)_$(mode).sdc \
    $(foreach corner,$(view_corners),$(1)_$(corner)_$(mode).lib $(1)_$(mode)_$(corner).sdc)))

# The kit's extraction rules have one corner, so one SPEF serves every timing corner. The block's functional
# constraints, resolved and by corner, must each carry the 32 bounds of the crossings inside its lanes.
lane_bound_line = ^set_(max_delay [0-9.]+ -ignore_clock_latency|false_path -hold) -from \[get_clocks (fwd_clk_[0-7]|core_clk)\] -to \[get_clocks (core_clk|fwd_clk_[0-7])\]$$

handoff: $(foreach level,$(LEVELS),$(call handoff_inputs,$(level)))
	@rm -rf $(HANDOFF)
	@for level in $(LEVELS); do \
	  from=$(BUILD)/$$level; to=$(HANDOFF)/$$level; \
	  mkdir -p $$to; \
	  for kind in gds def v; do cp $$from/6_final.$$kind $$to/$$level.$$kind; done; \
	  cp $$from/6_final.spef $$to/$${level}_all_corners.spef; \
	  cp $$from/$$level.lef $$from/$${level}_pins.txt $$to/; \
	  for mode in $(view_modes); do \
	    cp $$from/6_final_$$mode.sdc $$to/$${level}_$$mode.sdc; \
	    for corner in $(view_corners); do \
	      cp $$from/$${level}_$${corner}_$$mode.lib $$to/; \
	      cp $$from/6_final_$${mode}_$$corner.sdc $$to/$${level}_$${mode}_$$corner.sdc; \
	    done; \
	  done; \
	done
	@missing=0; for view in $(foreach level,$(LEVELS),$(call handoff_views,$(level))); do \
	  [ -s $$view ] || { echo "missing hand-off view $$view"; missing=1; }; \
	done; \
	for view in $(addprefix $(HANDOFF)/girona_ed/girona_ed_func,.sdc $(foreach corner,$(view_corners),_$(corner).sdc)); do \
	  bounds=$$(grep -Ec '$(lane_bound_line)' $$view); \
	  [ "$$bounds" -eq 32 ] || { echo "$$view holds $$bounds of the lanes' 32 crossing bounds"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ] || { echo "hand-off incomplete"; exit 1; }
	@echo "hand-off views in $(HANDOFF): $(words $(foreach level,$(LEVELS),$(call handoff_views,$(level)))) files"

# releases 1.0 to 1.2 as make rebuilds them, with release 1.0's lane, against their hashes; the block of this
# commit must differ from each, which is also the check's own bad case
RELEASE_1_0_HASHES := runs/release-1.0.sha256
RELEASE_1_1_HASHES := runs/release-1.1.sha256
RELEASE_1_2_HASHES := runs/release-1.2.sha256
release_1_0_views = $(addprefix $(BUILD)/$(RELEASE_1_0)/,1_synth.v 6_final.gds 6_final.def 6_final.v 6_final.spef) \
  $(addprefix $(BUILD)/$(RELEASE_LANE)/,1_synth.v 6_final.gds 6_final.def 6_final.v 6_final.spef ed_lane.lef ed_lane_pins.txt) \
  $(call level_views,$(RELEASE_LANE))
release_1_1_views = $(addprefix $(BUILD)/$(RELEASE_1_1)/,1_synth.v 6_final.gds 6_final.def 6_final.v 6_final.spef)
release_1_2_views = $(addprefix $(BUILD)/$(RELEASE_1_2)/,1_synth.v 6_final.gds 6_final.def 6_final.v 6_final.spef)

release-1.0-hashes: $(release_1_0_views)
	@{ echo "# sha256 of release 1.0's views, written by make release-1.0-hashes"; \
	  sha256sum $(release_1_0_views) | sed 's| $(BUILD)/| build/|'; } > $(RELEASE_1_0_HASHES)
	@echo "$(RELEASE_1_0_HASHES): $(words $(release_1_0_views)) files"

release-1.1-hashes: $(release_1_1_views)
	@{ echo "# sha256 of release 1.1's block, written by make release-1.1-hashes"; \
	  sha256sum $(release_1_1_views) | sed 's| $(BUILD)/| build/|'; } > $(RELEASE_1_1_HASHES)
	@echo "$(RELEASE_1_1_HASHES): $(words $(release_1_1_views)) files"

release-1.2-hashes: $(release_1_2_views)
	@{ echo "# sha256 of release 1.2's block, written by make release-1.2-hashes"; \
	  sha256sum $(release_1_2_views) | sed 's| $(BUILD)/| build/|'; } > $(RELEASE_1_2_HASHES)
	@echo "$(RELEASE_1_2_HASHES): $(words $(release_1_2_views)) files"

release-check: $(release_1_0_views) $(release_1_1_views) $(release_1_2_views) $(BUILD)/girona_ed/6_final.gds
	@status=0; \
	for release in 1.0 1.1 1.2; do \
	  grep -v '^#' runs/release-$$release.sha256 | sed 's| build/| $(BUILD)/|' | sha256sum --check --strict --quiet \
	    && echo "release $$release's views equal release $$release" \
	    || { echo "release $$release's views differ from release $$release"; status=1; }; \
	  released=$$(grep 'release-'$$release'/girona_ed/6_final.gds' runs/release-$$release.sha256 | cut -d ' ' -f 1); \
	  if [ -z "$$released" ]; then \
	    echo "runs/release-$$release.sha256 holds no block GDS"; status=1; \
	  elif [ "$$(sha256sum < $(BUILD)/girona_ed/6_final.gds | cut -d ' ' -f 1)" = "$$released" ]; then \
	    echo "this commit's block GDS equals release $$release's"; status=1; \
	  else \
	    echo "this commit's block GDS differs from release $$release's, as it must"; \
	  fi; \
	done; exit $$status

# setup at SS and hold at FF at the registers that the functional patch changed, on release 1.0's block and on
# release 1.1's, and the check's bad case, a margin that no register meets, which must fail
eco_timing = BUILD_ROOT=$(1) CORNER=$(2) LEVEL=girona_ed $(PNR) $(PNR_OPTIONS) scripts/eco_timing.tcl

eco-timing: $(BUILD)/$(RELEASE_1_1)/6_final.odb $(BUILD)/$(RELEASE_1_0)/6_final.odb
	@status=0; for release in release-1.0 release-1.1; do \
	  root=$(BUILD)/$$release; \
	  for corner in SS FF; do \
	    log=$$root/girona_ed/logs/eco_timing_$$corner.log; \
	    $(call eco_timing,$$root,$$corner) > $$log 2>&1 || status=1; \
	    echo "$$release: $$(grep -E '^(setup|hold) at|^FAIL' $$log)"; \
	  done; \
	done; \
	log=$(BUILD)/$(RELEASE_1_1)/logs/eco_timing_bad_case.log; \
	if MARGIN=1000 $(call eco_timing,$(BUILD)/release-1.1,SS) > $$log 2>&1; then \
	  echo "ECO timing passed its bad case"; status=1; \
	elif grep -q "^FAIL: setup SS slack" $$log; then \
	  echo "ECO timing rejected its bad case"; \
	else \
	  echo "ECO timing failed its bad case for another cause"; tail -n 5 $$log; status=1; \
	fi; exit $$status

# setup at SS and hold at FF at each memory clock gate's enable and at each memory's inputs, and the clock slew at
# each memory clock pin, on the routed block, and the check's bad case, a margin that no pin meets, which must fail
memory_timing = CORNER=$(1) LEVEL=girona_ed $(PNR) $(PNR_OPTIONS) scripts/memory_timing.tcl

memory-timing: $(BUILD)/girona_ed/6_final.odb
	@status=0; for corner in SS FF; do \
	  log=$(BUILD)/girona_ed/logs/memory_timing_$$corner.log; \
	  $(call memory_timing,$$corner) > $$log 2>&1 || status=1; \
	  grep -E '^(setup|hold|clock slew) at|^FAIL' $$log || { echo "memory timing at $$corner printed no result"; status=1; }; \
	done; \
	log=$(BUILD)/girona_ed/logs/memory_timing_bad_case.log; \
	if MARGIN=1000 $(call memory_timing,SS) > $$log 2>&1; then \
	  echo "memory timing passed its bad case"; status=1; \
	elif grep -q "^FAIL: setup SS slack" $$log; then \
	  echo "memory timing rejected its bad case"; \
	else \
	  echo "memory timing failed its bad case for another cause"; tail -n 5 $$log; status=1; \
	fi; exit $$status

# four-state reset simulation on the RTL and the netlists of both levels, and the check's bad case, which must fail
xprop_check = python3 scripts/xprop_check.py --sim "$(SIM)" --out $(BUILD)/xprop

xprop: $(call check_files,v)
	@status=0; \
	$(xprop_check) ed_lane || status=1; \
	$(xprop_check) girona_ed || status=1; \
	$(xprop_check) ed_lane --netlist $(BUILD)/ed_lane/$(CHECK_STAGE).v || status=1; \
	$(xprop_check) girona_ed --netlist $(BUILD)/girona_ed/$(CHECK_STAGE).v \
	  --lane-netlist $(BUILD)/ed_lane/$(CHECK_STAGE).v || status=1; \
	$(xprop_check) girona_ed --swap tests/cases/xprop_stream_unreset.sv --expect-unknown stream_valid || status=1; \
	exit $$status

# event-to-write latency and exact counting of the histogram banks on the RTL, under the bench's workload and its
# directed runs of hits on one bin, and the check's two bad cases, which must fail: a bank that writes two cycles
# later, and a bank without forwarding from the last write
event_latency = python3 scripts/event_latency.py --sim "$(SIM)" --out $(BUILD)/event_latency

event-latency:
	@status=0; \
	$(event_latency) --test workload --test errors --test clear || status=1; \
	$(event_latency) --test workload --swap tests/cases/latency_bank_extra_stages.sv --expect over-limit || status=1; \
	$(event_latency) --test errors --swap tests/cases/latency_bank_no_last_forward.sv --expect wrong-count || status=1; \
	$(event_latency) --test workload --swap tests/cases/latency_bank_no_last_forward.sv --expect wrong-count || status=1; \
	exit $$status

# clock edges against accesses at each of the 36 memory clock pins in the bench's workload on the RTL, with each
# memory's activity, and the check's two bad cases, which must fail: gates whose enable comes a cycle late, and gates
# left open
memory_activity = python3 scripts/memory_activity.py --sim "$(SIM)" --out $(BUILD)/memory_activity

memory-activity:
	@status=0; \
	$(memory_activity) || status=1; \
	for case in late_enable:late-enable open:open-gate; do \
	  log=$(BUILD)/memory_activity/bad_case_$${case%%:*}.log; mkdir -p $(BUILD)/memory_activity; \
	  $(memory_activity) --swap tests/cases/memory_gate_$${case%%:*}.sv --expect $${case#*:} > $$log 2>&1 || status=1; \
	  tail -n 1 $$log; \
	done; exit $$status

# sequential proofs that surviving mutants change no output of the lane's FIFO side or search side under the
# specification's rules, nor any write of a memory on the block's bank side in functional mode, and the proofs'
# bad cases, mutants that differ, which must be told apart
mutant_proof = python3 tests/mutants/prove_mutant.py --out $(BUILD)/mutant_proofs

mutant-proofs:
	@status=0; \
	$(mutant_proof) overflow_sync_reset --expect equal || status=1; \
	$(mutant_proof) fifo_reset_test_pin_low --expect equal || status=1; \
	$(mutant_proof) overflow_seen_inverted --expect differ || status=1; \
	$(mutant_proof) fifo_reset_test_pin_high --expect differ || status=1; \
	$(mutant_proof) unit_restart_high --expect equal || status=1; \
	$(mutant_proof) unit_restart_low --expect differ || status=1; \
	$(mutant_proof) unit_tally_stuck --expect differ || status=1; \
	$(mutant_proof) memory_write_gate_open --expect equal || status=1; \
	$(mutant_proof) memory_write_gate_closed --expect differ || status=1; \
	$(mutant_proof) memory_write_gate_early --expect differ || status=1; \
	exit $$status

# GLOBAL_COMMAND in the bench's global and workload runs, which pass on the RTL and must fail on release 1.0's
# register block, at the snapshot of their first global write
global-command:
	@python3 scripts/global_command.py --sim "$(SIM)" --release rtl/release-1.0/ed_regs.sv --out $(BUILD)/global_command

# the bench's runs for three of the lane's rules, which pass on the RTL and must fail with release 1.0's ed_search
# or ed_checker: an overflow while unlocked restarts the search, a snapshot and a counter clear in one cycle lose no
# check word, and LOCK_THRESHOLD is read when the last round ends, with lanes built with NUM_HYPOTHESES = 2
lane-rules:
	@python3 scripts/lane_rules.py --sim "$(SIM)" --out $(BUILD)/lane_rules

# SLVT share of each level's layout, and the check's own bad case, which must fail on that share
check-vt: $(call check_files,def)
	@status=0; for level in $(LEVELS); do \
	  VT_LAYOUT=$(BUILD)/$$level/$(CHECK_STAGE).def LEVEL=$$level $(PNR) $(PNR_OPTIONS) scripts/check_vt.tcl \
	    > $(BUILD)/$$level/logs/check_vt.log 2>&1 \
	    && echo "$$level: Vt check passed" \
	    || { echo "$$level: Vt check failed"; grep FAIL $(BUILD)/$$level/logs/check_vt.log; status=1; }; \
	  grep -E '^  (LVT|RVT|SLVT|all) ' $(BUILD)/$$level/logs/check_vt.log; \
	done; \
	log=$(BUILD)/ed_lane/logs/check_vt_bad_case.log; \
	if LEVEL=ed_lane VT_LAYOUT=tests/cases/vt_too_many_slvt.def $(PNR) $(PNR_OPTIONS) scripts/check_vt.tcl > $$log 2>&1; then \
	  echo "Vt check passed its bad case"; status=1; \
	elif grep -q "^FAIL: SLVT is" $$log; then \
	  echo "Vt check rejected its bad case"; \
	else \
	  echo "Vt check could not run its bad case"; tail -n 20 $$log; status=1; \
	fi; exit $$status

# scan shift through every chain of both levels, then the lane with the faults of its bad case, which must fail
scan_flush = python3 scripts/scan_flush.py --lane $(BUILD)/ed_lane/$(CHECK_STAGE).v
lane_stitch = $(BUILD)/ed_lane/reports/3_2_stitch.rpt

scan-flush: $(call check_files,v)
	@status=0; \
	$(scan_flush) --stitch-report $(lane_stitch) --work $(BUILD)/ed_lane/scan_flush || status=1; \
	$(scan_flush) --top $(BUILD)/girona_ed/$(CHECK_STAGE).v --stitch-report $(BUILD)/girona_ed/reports/3_2_stitch.rpt \
	  --lane-stitch-report $(lane_stitch) --work $(BUILD)/girona_ed/scan_flush || status=1; \
	$(scan_flush) --stitch-report $(lane_stitch) --faults tests/cases/scan_lane_faults.txt \
	  --work $(BUILD)/ed_lane/scan_flush_bad_case > $(BUILD)/ed_lane/logs/scan_flush_bad_case.log 2>&1; \
	bad_case=$$?; cat $(BUILD)/ed_lane/logs/scan_flush_bad_case.log; \
	if [ $$bad_case -eq 1 ] && grep -Eq "^ed_lane: [0-9]+ passed, [1-9][0-9]* failed" $(BUILD)/ed_lane/logs/scan_flush_bad_case.log; then \
	  echo "scan flush rejected its bad case"; \
	else \
	  echo "scan flush did not reject its bad case (status $$bad_case)"; status=1; \
	fi; exit $$status

# layout pictures of the routed levels, or of the stage that PICTURE_STAGE names, with the block's patch cells
# and spare cells marked
PICTURE_STAGE ?= 6_final

pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/$(PICTURE_STAGE).def)
	@for level in $(LEVELS); do \
	  PICTURE_DEF=$(BUILD)/$$level/$(PICTURE_STAGE).def QT_QPA_PLATFORM=offscreen LEVEL=$$level openroad -no_splash -exit \
	    flow/picture.tcl > $(BUILD)/$$level/logs/picture.log 2>&1 \
	    && echo "$$level: $(BUILD)/$$level/reports/$$level.png" || { tail -n 20 $(BUILD)/$$level/logs/picture.log; exit 1; }; \
	done
	@python3 flow/picture_marks.py --def $(BUILD)/girona_ed/$(PICTURE_STAGE).def --image $(BUILD)/girona_ed/reports/girona_ed.png

# the flow at full size through routing on both levels and releases 1.0 and 1.1 of the block, early sign-off, the
# routed levels' layout and timing gates, the memory activity check, the floorplan check, both releases' hashes,
# the skew script with the memories' lead and equivalence of the last netlists, in three branches: the lane's
# gates start once the lane is routed, beside the block's layout
ci-flow:
	@$(MAKE) --no-print-directory -j 3 --output-sync=target ci-flow-lane ci-flow-block ci-flow-layout

# Only ci-flow-layout runs make again after the layout, since the stamps of a stage must not be rewritten by two
# makes at once.
ci-flow-lane: ed_lane-final girona_ed-synth
	@status=0; { $(call early_run,ed_lane); } || status=1; \
	$(call flow_checks_run,ed_lane) || status=1; \
	{ $(call early_run,girona_ed); } || status=1; \
	$(memory_activity) || status=1; exit $$status

ci-flow-block: layout release-1.1-final
	@$(call flow_checks_run,girona_ed)

ci-flow-layout: layout releases
	@status=0; for check in check-floorplan release-check skew equiv; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status

# CI runs the two levels' benches and the flow side by side, each on its own share of the machine's cores, and
# fails if any of the three fails
CI_LANE_BENCH_CORES ?= 3
CI_TOP_BENCH_CORES ?= 4

ci-bench-ed_lane:
	@$(SIGNOFF) run signoff/ed_lane.toml --only $(BENCH_CHECKS) -j $(CI_LANE_BENCH_CORES) \
	  --out $(BUILD)/signoff-runs/ed_lane-bench

ci-bench-girona_ed:
	@$(SIGNOFF) run signoff/girona_ed.toml --only $(BENCH_CHECKS) -j $(CI_TOP_BENCH_CORES) \
	  --out $(BUILD)/signoff-runs/girona_ed-bench

ci:
	@$(MAKE) --no-print-directory -j 3 --output-sync=target ci-bench-ed_lane ci-bench-girona_ed ci-flow

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(BUILD)/signoff-runs

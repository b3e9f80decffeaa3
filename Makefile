# Block flows

BLOCK ?= core_small
RUN ?= base
NUM_CORES ?= 8
export NUM_CORES

STAGES = synth floorplan place cts post_cts grt route wires $(if $(filter $(RUN),$(TOOL_RUNS)),trim) final
TOOL_RUNS = skew null
TREE_STAGES = synth floorplan place cts

.PHONY: flow tree $(STAGES) core core_small judge judge-test hook-test clean-run
.PHONY: skew-engine record compare flow-test run-record

# Run every stage of one run; each is skipped while its inputs are unchanged.
flow:
	@for stage in $(STAGES); do \
	  tclsh flow/common/stage.tcl $(BLOCK) $(RUN) $$stage || exit 1; \
	done

# Build the clock tree that every run of the block starts from.
tree:
	@for stage in $(TREE_STAGES); do \
	  tclsh flow/common/stage.tcl $(BLOCK) tree $$stage || exit 1; \
	done

$(STAGES):
	tclsh flow/common/stage.tcl $(BLOCK) $(RUN) $@

# Full-size and reduced baselines
core:
	$(MAKE) flow BLOCK=core RUN=base

core_small:
	$(MAKE) flow BLOCK=core_small RUN=base

# Timing judge of a finished run
judge:
	judge/judge.sh $(BLOCK) $(RUN)

judge-test:
	judge/test.sh

# Check that the post-CTS hook runs the same commands with a schedule step
hook-test:
	flow/test/hook_test.sh $(BLOCK)

# Skew engine for the tool runs
skew-engine:
	cmake -S engine -B build/engine -DCMAKE_BUILD_TYPE=Release -DCMAKE_PREFIX_PATH=/opt/or-tools
	cmake --build build/engine -j $(NUM_CORES)

# Judge a finished run and write its record under runs/
record:
	tclsh flow/common/record_run.tcl $(BLOCK) $(RUN)

# Compare the recorded runs of a block against the bars
compare:
	tclsh flow/common/compare_runs.tcl $(BLOCK)

# Compare the commands and variables of the baseline and tool runs
flow-test:
	tests/flow/run_diff.sh $(BLOCK)

# Results, one target each (core-base, core-skew, core_small-null, ...)
# Each rebuilds its run from the committed files and records it. The
# full-size ones run outside CI.
BLOCK_RUNS = $(foreach block,core core_small l2 core_drop,$(foreach run,base rerun skew null,$(block)-$(run)))
.PHONY: $(BLOCK_RUNS)

$(BLOCK_RUNS):
	$(MAKE) run-record BLOCK=$(firstword $(subst -, ,$@)) RUN=$(lastword $(subst -, ,$@))

run-record:
ifneq ($(PREPARED),1)
	$(if $(filter $(RUN),$(TOOL_RUNS)),$(MAKE) skew-engine)
	$(MAKE) tree
endif
	$(MAKE) flow
	$(MAKE) record

# Release of a block: every run from the committed files, then the bars
# The engine and the tree are built once, ahead of the four runs, which then
# share the machine's cores.
RELEASE_RUNS = base rerun null skew
.PHONY: core-release core_small-release l2-release core_drop-release
core-release core_small-release l2-release core_drop-release:
	$(MAKE) skew-engine
	$(MAKE) tree BLOCK=$(subst -release,,$@)
	$(MAKE) -j 4 PREPARED=1 NUM_CORES=$$(( $(NUM_CORES) / 4 > 0 ? $(NUM_CORES) / 4 : 1 )) \
	  $(foreach run,$(RELEASE_RUNS),$(subst -release,,$@)-$(run))
	$(MAKE) compare BLOCK=$(subst -release,,$@)

# Murphi models of the L2 slice's and the core's ordering, run outside CI
# Both sets run even if the first fails, and the target fails if either does.
.PHONY: model
model:
	@status=0; \
	models/l2/run.sh || status=1; \
	models/core/run.sh || status=1; \
	exit $$status

# Dropped core's benches outside CI: every run of both tops, the planted faults and
# the netlists of core and core_small across the drop. All three run even if one
# fails, and the target fails if any does.
.PHONY: core_drop-bench
core_drop-bench:
	@status=0; \
	TOPS="core_drop core_drop_inside" tb/run.sh || status=1; \
	tb/drop_faults.sh || status=1; \
	tb/netlist_unchanged.sh || status=1; \
	exit $$status

# Remove one run; the tree and other runs stay.
clean-run:
	rm -rf build/flow/$(BLOCK)/$(RUN)

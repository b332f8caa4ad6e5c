# Corwen-SCH build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := synth

THREADS ?= 4
LEAVES ?= 1024

# Design description: design.json for revision A, designs/corwen_sch_b.json for stepping B
DESIGN ?= design.json
design_value = $(shell python3 -c 'import json; v = json.load(open("$(DESIGN)"))$(1); print(" ".join(v) if isinstance(v, list) else v)')
TOP := $(call design_value,["top"])
RTL_FILES := $(call design_value,["files"])
RTL_DEFINES := $(call design_value,.get("defines", []))
BENCH_TOP := $(call design_value,["bench"]["top"])
BENCH_FILES := $(call design_value,["bench"]["files"])
BENCH_DATA := $(call design_value,["bench"]["data"])
MODEL_FILES := $(wildcard models/*.sv)

# Stepping B builds from a copy of rtl/ and tb/ with one patch from eco/stepping_b applied to each folder.
# Its design description names the files of the copy, so the copy stays in build/eco_b.
STEPPING_B_DESIGN := designs/corwen_sch_b.json
STEPPING_B_SIGNOFF_CONFIG := signoff/corwen_sch_b.toml
STEPPING_B_SOURCE_DIR := build/eco_b
STEPPING_B_FOLDERS := rtl tb
STEPPING_B_PATCHES := $(foreach folder,$(STEPPING_B_FOLDERS),eco/stepping_b/$(folder).patch)
STEPPING_B_SOURCES := $(STEPPING_B_SOURCE_DIR)/applied

# Sources that make writes before the design description's files can be read
DESIGN_SOURCES := $(if $(filter $(STEPPING_B_SOURCE_DIR)/%,$(RTL_FILES)),$(STEPPING_B_SOURCES))

# Inputs and folders
FUNC_SDC := constraints/corwen_sch_func.sdc
SHIFT_SDC := constraints/corwen_sch_shift.sdc
SIGNOFF_CONFIG := signoff/corwen_sch.toml
SIGNOFF_SOURCES = $(if $(filter $(STEPPING_B_SIGNOFF_CONFIG),$(SIGNOFF_CONFIG)),$(STEPPING_B_SOURCES))
SYNTH_DIR ?= build/synth
EQ_DIR ?= build/eq
BENCH_DIR ?= build/bench
XCHECK_DIR ?= build/xcheck
SIGNOFF_DIR ?= build/signoff
VIEWS_DIR ?= build/views
LAYOUT_DIR ?= build/pnr
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
EARLY_DEF ?= $(LAYOUT_DIR)/2_place.def
LAYOUT_NETLISTS ?= $(addprefix $(LAYOUT_DIR)/,1_floorplan.v 2_place.v 3_cts.v 4_route.v 5_final.v 6_eco.v)

# Netlist that equivalence proves: the latest that the flow has written
EQ_NETLIST ?= $(lastword $(SYNTH_NETLIST) $(wildcard $(LAYOUT_NETLISTS)))
EQ_WALL_S ?= 3000

# Four-state run: the bench's own top unless another is named
XCHECK_TOP ?= $(BENCH_TOP)
XCHECK_FILES ?=
XCHECK_PLUSARGS ?= +test=xcheck

include tools/tools.mk
include flow/flow.mk
include tools/checks.mk

.PHONY: synth eq bench bench-long xcheck ci ci-function ci-early signoff signoff-run views clean FORCE \
	stepping-b-sources stepping-b-patches stepping-b-checks stepping-b-bad-input stepping-b-bad-patch \
	signoff-b signoff-b-run stepping-b-idle-power
FORCE:

# Replace a stamp only when the hash of its files and settings changed, so dates alone redo nothing
# Arguments: the files, then a command whose output joins the hash (settings and tool versions).
define refresh_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@{ $(2); } >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@D): inputs changed"; fi
endef

# Synthesis
SYNTH_INPUTS = $(DESIGN) $(RTL_FILES) $(FUNC_SDC) $(TOOL_FILES)

$(SYNTH_DIR)/inputs.sha256: FORCE | $(DESIGN_SOURCES)
	$(call refresh_stamp,$(SYNTH_INPUTS),echo TOP=$(TOP) LEAVES=$(LEAVES) DEFINES=$(RTL_DEFINES); $(SYNTH_VERSION))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synth: $(TOP) at LEAVES=$(LEAVES) into $(SYNTH_DIR)"
	$(SYNTH_COMMAND) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true

synth: $(SYNTH_NETLIST)

# Equivalence of the latest netlist against the RTL
EQ_INPUTS = $(DESIGN) $(RTL_FILES) $(EQ_NETLIST) $(TOOL_FILES)

$(EQ_DIR)/inputs.sha256: FORCE | $(EQ_NETLIST) $(DESIGN_SOURCES)
	$(call refresh_stamp,$(EQ_INPUTS),echo NETLIST=$(EQ_NETLIST) LEAVES=$(LEAVES) DEFINES=$(RTL_DEFINES); $(EQUIV_VERSION))

$(EQ_DIR)/passed: $(EQ_DIR)/inputs.sha256
	@rm -f $@
	@echo "eq: $(EQ_NETLIST) against the RTL"
	@grep ' rtl/' $(SYNTH_DIR)/inputs.sha256 | sha256sum --check --quiet --status - \
		|| echo "eq: warning, the RTL changed after the last synthesis, so a layout netlist may be older than the RTL"
	$(EQUIV_COMMAND)
	@touch $@

eq: $(EQ_DIR)/passed

# Testbench runs of the design description
BENCH_INPUTS = $(DESIGN) $(RTL_FILES) $(BENCH_FILES) $(MODEL_FILES) $(TOOL_FILES) \
	$(sort $(foreach dir,$(call design_value,["bench"]["inc"]),$(wildcard $(dir)/*.svh))) \
	$(if $(BENCH_DATA),$(shell find $(BENCH_DATA) -type f | sort))

$(BENCH_DIR)/inputs.sha256: FORCE | $(DESIGN_SOURCES)
	$(call refresh_stamp,$(BENCH_INPUTS),$(SIM_VERSION))

$(BENCH_DIR)/passed: $(BENCH_DIR)/inputs.sha256
	@rm -f $@
	$(SIM_BENCH_COMMAND)
	@touch $@

bench: $(BENCH_DIR)/passed

# Long bench runs outside the design description, too long for the bench's list, one at a time
LONG_RUNS ?= +test=aging_load,rate_limit,rate_limit_alone
LONG_DIR ?= build/bench_long

bench-long:
	$(MAKE) --no-print-directory xcheck XCHECK_PLUSARGS="$(LONG_RUNS)" XCHECK_DIR=$(LONG_DIR)

# Four-state run, in which no control output may stay unknown after reset
XCHECK_INPUTS = $(BENCH_INPUTS) $(XCHECK_FILES)

$(XCHECK_DIR)/inputs.sha256: FORCE | $(DESIGN_SOURCES)
	$(call refresh_stamp,$(XCHECK_INPUTS),echo TOP=$(XCHECK_TOP) RUN=$(XCHECK_PLUSARGS); $(SIM_VERSION))

$(XCHECK_DIR)/passed: $(XCHECK_DIR)/inputs.sha256
	@rm -f $@
	$(SIM_XCHECK_COMMAND)
	@touch $@

xcheck: $(XCHECK_DIR)/passed

# Function checks through the sign-off command, which need only the sources
ci-function: | $(SIGNOFF_SOURCES)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_DIR)/ci-function -j $(THREADS)

ci-early:
	@test -f $(EARLY_DEF) || { echo "ci-early: $(EARLY_DEF) is missing, so the early check cannot run"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF) --out $(SIGNOFF_DIR)/ci-early -j $(THREADS)

# Steps of one CI landing
# A step waits only for the steps whose results it reads, so the function checks and the long bench run beside the
# layout. Each runs to its end after another step fails.
CI_STEPS := ci-function bench-long synth place eco ci-early check-floorplan check-layout check-timing \
	check-layout-bad-inputs eq
CI_DIR ?= build/ci
CI_JOBS ?= 8

ci-step-place: ci-step-synth
ci-step-eco: ci-step-place
ci-step-ci-early ci-step-check-floorplan: ci-step-place
ci-step-check-layout ci-step-check-timing ci-step-check-layout-bad-inputs ci-step-eq: ci-step-eco

# Run one step, and note its result and time
$(addprefix ci-step-,$(CI_STEPS)): ci-step-%:
	@start=$$(date +%s); result=passed; \
	$(MAKE) --no-print-directory $* || result=FAILED; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$result $$seconds" > $(CI_DIR)/$*.result; \
	echo "ci: $* $$result in $$seconds s"; \
	test $$result = passed

# Run every step and count the results, where a step left out after a failure of one that it needs counts as failed
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@echo "ci: $(words $(CI_STEPS)) steps, up to $(CI_JOBS) at a time, each tool on $(THREADS) threads"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=target $(addprefix ci-step-,$(CI_STEPS)) || true; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if ! read result seconds 2> /dev/null < $(CI_DIR)/$$step.result; then \
			echo "ci: $$step not run"; result=FAILED; \
		fi; \
		if [ "$$result" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed in $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# Full sign-off from a clean build, with the project's own checks
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

# The rtl check's reader alone peaks near 34 GB, so the whole run takes two checks at a time on a 48 GB machine
SIGNOFF_JOBS ?= 2

signoff-run: | $(SIGNOFF_SOURCES)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

SIGNOFF_STEPS := synth pnr signoff-run eq xcheck checks signoff-b

# Run every step even after a failure, then fail if any did
define run_steps
	@passed=0; failed=0; \
	for step in $(1); do \
		echo "$@: $$step"; \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); result=passed; \
		else \
			failed=$$((failed + 1)); result=FAILED; \
		fi; \
		echo "$@: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	echo $$passed > $(SIGNOFF_DIR)/$@.passed; echo $$failed > $(SIGNOFF_DIR)/$@.failed; \
	test $$failed -eq 0
endef

signoff:
	$(call run_steps,$(SIGNOFF_STEPS))

# Stepping B sources: rtl/ and tb/ copied, then patched
# A hunk must match its context exactly, so a patch that revision A's files have moved away from fails here.
$(STEPPING_B_SOURCE_DIR)/inputs.sha256: FORCE
	$(call refresh_stamp,$(STEPPING_B_PATCHES) $(shell find $(STEPPING_B_FOLDERS) -type f | sort),patch --version)

$(STEPPING_B_SOURCES): $(STEPPING_B_SOURCE_DIR)/inputs.sha256
	@rm -f $@
	rm -rf $(addprefix $(@D)/,$(STEPPING_B_FOLDERS))
	cp -r $(STEPPING_B_FOLDERS) $(@D)/
	@failed=0; \
	for patch_file in $(STEPPING_B_PATCHES); do \
		echo "stepping-b-sources: $$patch_file into $(@D)"; \
		patch -d $(@D) -p1 --forward --batch --fuzz=0 --reject-file=- --no-backup-if-mismatch \
			-i $(CURDIR)/$$patch_file || { \
			failed=1; \
			echo "stepping-b-sources: mend $(@D) by hand, then make stepping-b-patches rewrites $$patch_file"; }; \
	done; \
	if [ $$failed -ne 0 ]; then echo "STEPPING B SOURCES FAIL"; exit 1; fi
	@touch $@

stepping-b-sources: $(STEPPING_B_SOURCES)

# Rewrite the patches from the copy, after a hunk that no longer applied was mended there
stepping-b-patches:
	@for folder in $(STEPPING_B_FOLDERS); do \
		copy=$(STEPPING_B_SOURCE_DIR)/$$folder; \
		patch_file=eco/stepping_b/$$folder.patch; \
		test -d $$copy || { echo "stepping-b-patches: no copy in $$copy"; exit 1; }; \
		echo "stepping-b-patches: $$patch_file from $$copy"; \
		echo "Stepping B change of $$folder/, generated by make stepping-b-patches from $$copy" > $$patch_file.new; \
		for file in $$(cd $(STEPPING_B_SOURCE_DIR) && find $$folder -type f | sort); do \
			status=0; \
			diff -uN --label a/$$file --label b/$$file $$file $(STEPPING_B_SOURCE_DIR)/$$file \
				>> $$patch_file.new || status=$$?; \
			if [ $$status -gt 1 ]; then rm -f $$patch_file.new; exit 1; fi; \
		done; \
		if ! grep -q '^@@' $$patch_file.new; then \
			echo "stepping-b-patches: $$copy holds no change"; rm -f $$patch_file.new; exit 1; \
		fi; \
		mv $$patch_file.new $$patch_file; \
	done

# Stepping B checks: its synthesis, equivalence of the changed layout with its RTL, and the base-layer comparison
STEPPING_B_SYNTH_DIR ?= build/synth_b
STEPPING_B_EQ_DIR ?= build/eq_b

# The comparison reads revision A's GDS, which must be streamed from its last database first.
stepping-b-checks: stepping-b $(LAYOUT_GDS)
	$(MAKE) --no-print-directory synth DESIGN=$(STEPPING_B_DESIGN) SYNTH_DIR=$(STEPPING_B_SYNTH_DIR)
	$(MAKE) --no-print-directory eq DESIGN=$(STEPPING_B_DESIGN) SYNTH_DIR=$(STEPPING_B_SYNTH_DIR) \
		EQ_DIR=$(STEPPING_B_EQ_DIR) EQ_NETLIST=$(STEPPING_B_DIR)/7_stepping_b.v
	python3 scripts/compare_layers.py $(LAYOUT_GDS) $(STEPPING_B_DIR)/7_stepping_b.gds

# The comparison must fail on a layout with one cell moved
stepping-b-bad-input: $(LAYOUT_GDS) stepping-b-bad-patch
	@mkdir -p $(CHECKS_BAD)
	python3 tests/cases/checks/move_one_cell.py $(LAYOUT_GDS) $(CHECKS_BAD)/one_cell_moved.gds
	$(call expect_failure,compare_layers,python3 scripts/compare_layers.py $(LAYOUT_GDS) $(CHECKS_BAD)/one_cell_moved.gds)

# Patching must fail on a hunk that only applies with fuzz
STALE_PATCH := tests/cases/checks/stale_context.patch

stepping-b-bad-patch:
	@mkdir -p $(CHECKS_BAD)
	$(call expect_failure,stale_patch,$(MAKE) --no-print-directory stepping-b-sources STEPPING_B_PATCHES=$(STALE_PATCH) \
		STEPPING_B_SOURCE_DIR=$(CHECKS_BAD)/eco_b)
	@grep -q 'hunk FAILED' $(CHECKS_BAD)/stale_patch.log \
		|| { echo "stepping-b-bad-patch: the copy failed for another reason, see $(CHECKS_BAD)/stale_patch.log"; exit 1; }

# Idle power of stepping B: the same script and bench runs as revision A, on stepping B's layout and bench
STEPPING_B_CHECKS_DIR ?= build/checks_b

stepping-b-idle-power: stepping-b $(STEPPING_B_SOURCES)
	$(MAKE) --no-print-directory check-idle-power DESIGN=$(STEPPING_B_DESIGN) CHECKS_DIR=$(STEPPING_B_CHECKS_DIR) \
		CHECK_DB=$(STEPPING_B_DIR)/7_stepping_b.odb CHECK_SPEF=$(STEPPING_B_DIR)/7_stepping_b.spef \
		CHECK_NETLIST=$(STEPPING_B_DIR)/7_stepping_b.v

# Stepping B sign-off: revision A's layout, the change script and the checks above, then the sign-off command
signoff-b-run: $(STEPPING_B_SOURCES)
	signoff run $(STEPPING_B_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

SIGNOFF_B_STEPS := synth pnr stepping-b stepping-b-checks signoff-b-run stepping-b-idle-power

signoff-b:
	@mkdir -p $(SIGNOFF_DIR)
	$(call run_steps,$(SIGNOFF_B_STEPS))

# Hand-off views of the routed block
views: layout-views

clean:
	rm -rf $(SYNTH_DIR) $(EQ_DIR) $(BENCH_DIR) $(XCHECK_DIR) $(SIGNOFF_DIR) $(VIEWS_DIR) $(LAYOUT_DIR) $(STEPPING_B_SOURCE_DIR)

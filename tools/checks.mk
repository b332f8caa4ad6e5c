# Project checks beyond sign-off: clock tree, Vt mix, spare cells, scan shift and idle power

CHECKS_DIR ?= build/checks
CHECK_DB ?= $(LAYOUT_DIR)/6_eco.odb
CHECK_SPEF ?= $(LAYOUT_DIR)/6_eco.spef
CHECK_NETLIST ?= $(LAYOUT_DIR)/6_eco.v
CHECK_SDC ?= $(FUNC_SDC)
CHECK_PERIOD_NS ?= $(call design_value,["clocks"][0]["period_ns"])
POWER_LOAD_RUN ?= +test=workload
POWER_IDLE_RUN ?= +test=idle
POWER_CYCLES ?= 1000
POWER_SCOPE ?= power_trace/bench/dut
BENCH_INC := $(call design_value,["bench"]["inc"])
CHECK_CELL_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
CHECKS_BAD := $(CHECKS_DIR)/bad

# Layout tool on a layout, and the simulator on the final netlist with the kit's cell models
CHECK_PNR = $(PNR) $(PNR_FLAGS)
CHECK_NETLIST_SIM = $(SIM) sim -nospecify --timescale 1ns/1ps --seed 1 --threads $(THREADS) \
	$(foreach model,$(CHECK_CELL_MODELS) $(MODEL_FILES),-v $(model))

.PHONY: checks check-clock-tree check-vt-mix check-spare-cells check-scan-chains check-idle-power checks-bad-inputs

CHECK_STEPS := check-clock-tree check-vt-mix check-spare-cells check-scan-chains check-idle-power

# Every check, each run to the end
checks:
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
		if $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "checks: $$step FAILED"; fi; \
	done; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Clock tree at SS on extracted wires
# Arguments: output folder, SDC
define clock_tree_check
	@mkdir -p $(1)
	env CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC=$(2) CHECK_OUT=$(1) THREADS=$(THREADS) \
		$(CHECK_PNR) scripts/clock_tree.tcl 2>&1 | tee $(1)/clock_tree.log | grep '^clock tree\|^CLOCK TREE' \
		|| { grep -qx 'CLOCK TREE FAIL' $(1)/clock_tree.log || echo "CLOCK TREE FAIL"; exit 1; }
	@grep -qx 'CLOCK TREE PASS' $(1)/clock_tree.log || { echo "CLOCK TREE FAIL"; exit 1; }
endef

check-clock-tree:
	$(call clock_tree_check,$(CHECKS_DIR)/clock_tree,$(CHECK_SDC))

# Threshold mix of the final netlist
check-vt-mix:
	python3 scripts/vt_mix.py $(CHECK_NETLIST)

# Spare groups on the routed layout
# Arguments: layout, output folder
define spare_check
	@mkdir -p $(2)
	env CHECK_DB=$(1) $(CHECK_PNR) scripts/spare_cells.tcl 2>&1 | tee $(2)/spare_cells.log \
		| grep '^spare cells\|^SPARE CELLS' \
		|| { grep -qx 'SPARE CELLS FAIL' $(2)/spare_cells.log || echo "SPARE CELLS FAIL"; exit 1; }
	@grep -qx 'SPARE CELLS PASS' $(2)/spare_cells.log || { echo "SPARE CELLS FAIL"; exit 1; }
endef

check-spare-cells:
	$(call spare_check,$(CHECK_DB),$(CHECKS_DIR)/spare_cells)

# Scan shift through every chain traced in the netlist
# Arguments: netlist, output folder
define scan_check
	@mkdir -p $(2)
	python3 scripts/scan_chains.py $(1) --table $(2)/chains.tsv --bench $(2)/scan_shift_tb.sv
	python3 scripts/sim_netlist.py $(1) $(2)/netlist.v
	$(CHECK_NETLIST_SIM) --top scan_shift_tb $(2)/netlist.v $(2)/scan_shift_tb.sv > $(2)/shift.log 2>&1 \
		|| { grep '^scan chains' $(2)/shift.log | tail -n 30; echo "SCAN CHAINS FAIL"; exit 1; }
	@grep '^scan chains\|^SCAN CHAINS' $(2)/shift.log
	@grep -qx 'SCAN CHAINS PASS' $(2)/shift.log || { echo "SCAN CHAINS FAIL"; exit 1; }
endef

check-scan-chains:
	$(call scan_check,$(CHECK_NETLIST),$(CHECKS_DIR)/scan)

# Standard-cell power of a trace, in mW
# Arguments: trace, figure file
define power_figure
	env CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC=$(CHECK_SDC) CHECK_VCD=$(1) VCD_SCOPE=$(POWER_SCOPE) \
		CHECK_FIGURE=$(2) THREADS=$(THREADS) $(CHECK_PNR) scripts/power_figure.tcl 2>&1 | tee $(2).log \
		| grep '^idle power\|^Annotated\|^IDLE POWER' \
		|| { grep -qx 'IDLE POWER FAIL' $(2).log || echo "IDLE POWER FAIL"; exit 1; }
	@grep -qx 'IDLE POWER FIGURE WRITTEN' $(2).log || { echo "IDLE POWER FAIL"; exit 1; }
endef

# Trace the bench's full-load window, find the idle run's window, trace it, and compare the power of the two
POWER_DIR = $(CHECKS_DIR)/power
POWER_SIM = $(CHECK_NETLIST_SIM) --top power_trace $(POWER_DIR)/netlist.v $(BENCH_FILES) scripts/power_trace.sv \
	$(addprefix +incdir+,$(BENCH_INC)) +period_ns=$(CHECK_PERIOD_NS) +cycles=$(POWER_CYCLES)

BENCH_RUNS = $(call design_value,["bench"]["plusargs"])

check-idle-power:
	@mkdir -p $(POWER_DIR)
	@for run in $(POWER_LOAD_RUN) $(POWER_IDLE_RUN); do \
		case " $(BENCH_RUNS) " in *" $$run "*) ;; \
		*) echo "idle power: the design description lists no bench run $$run"; echo "IDLE POWER FAIL"; exit 1;; esac; \
	done
	python3 scripts/sim_netlist.py $(CHECK_NETLIST) $(POWER_DIR)/netlist.v
	@echo "idle power: full-load trace, $(POWER_LOAD_RUN)"
	$(POWER_SIM) $(POWER_LOAD_RUN) +trace_vcd=$(POWER_DIR)/load.vcd > $(POWER_DIR)/load_trace.log 2>&1 \
		|| { echo "idle power: the full-load run failed, see $(POWER_DIR)/load_trace.log"; echo "IDLE POWER FAIL"; exit 1; }
	@! grep 'BENCH ERROR' $(POWER_DIR)/load_trace.log || { echo "IDLE POWER FAIL"; exit 1; }
	@grep -q 'POWER TRACE DONE' $(POWER_DIR)/load_trace.log || { echo "idle power: no full-load window"; echo "IDLE POWER FAIL"; exit 1; }
	@echo "idle power: idle window, $(POWER_IDLE_RUN)"
	$(CHECK_NETLIST_SIM) --top $(BENCH_TOP) $(POWER_DIR)/netlist.v $(BENCH_FILES) $(addprefix +incdir+,$(BENCH_INC)) \
		+period_ns=$(CHECK_PERIOD_NS) +cycles=$(POWER_CYCLES) $(POWER_IDLE_RUN) > $(POWER_DIR)/idle_run.log 2>&1 \
		|| { echo "idle power: the idle run failed, see $(POWER_DIR)/idle_run.log"; echo "IDLE POWER FAIL"; exit 1; }
	@grep -qx 'BENCH PASS' $(POWER_DIR)/idle_run.log || { echo "idle power: the idle run did not pass"; echo "IDLE POWER FAIL"; exit 1; }
	start=$$(sed -n 's/^FIGURE idle_start_ns \([0-9]*\)$$/\1/p' $(POWER_DIR)/idle_run.log); \
	end=$$(sed -n 's/^FIGURE idle_end_ns \([0-9]*\)$$/\1/p' $(POWER_DIR)/idle_run.log); \
	test -n "$$start" -a -n "$$end" || { echo "idle power: the idle run gives no window"; echo "IDLE POWER FAIL"; exit 1; }; \
	echo "idle power: idle window $$start to $$end ns"; \
	$(POWER_SIM) $(POWER_IDLE_RUN) +trace_vcd=$(POWER_DIR)/idle.vcd +trace_from_ns=$$start +trace_to_ns=$$end \
		> $(POWER_DIR)/idle_trace.log 2>&1 || { echo "IDLE POWER FAIL"; exit 1; }
	@grep -q 'POWER TRACE DONE' $(POWER_DIR)/idle_trace.log || { echo "idle power: no idle trace"; echo "IDLE POWER FAIL"; exit 1; }
	$(call power_figure,$(POWER_DIR)/load.vcd,$(POWER_DIR)/load.mw)
	$(call power_figure,$(POWER_DIR)/idle.vcd,$(POWER_DIR)/idle.mw)
	python3 scripts/idle_power.py $(POWER_DIR)/load.mw $(POWER_DIR)/idle.mw

# Bad inputs, each of which its check must fail
# Arguments: name, command
define expect_failure
	@echo "checks-bad-inputs: $(1)"
	@if { $(2); } > $(CHECKS_BAD)/$(1).log 2>&1; then \
		tail -n 5 $(CHECKS_BAD)/$(1).log; echo "checks-bad-inputs: $(1) passed, which it must not"; exit 1; \
	else \
		grep -h ' FAIL$$\|is over\|is outside\|no group\|not denser\|mismatches\|breaks' $(CHECKS_BAD)/$(1).log | head -n 8; \
		echo "checks-bad-inputs: $(1) failed as expected"; \
	fi
endef

checks-bad-inputs:
	@mkdir -p $(CHECKS_BAD)
	$(call expect_failure,vt_mix,python3 scripts/vt_mix.py tests/cases/checks/vt_mix_slvt_heavy.v)
	$(call expect_failure,spare_cells,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-spare-cells CHECK_DB=tests/cases/checks/spares_one_corner.def CHECKS_DIR=$(CHECKS_BAD))
	{ cat $(CHECK_SDC); echo "set_timing_derate -late -cell_delay 1.6"; } > $(CHECKS_BAD)/late_derate.sdc
	$(call expect_failure,clock_tree,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-clock-tree CHECK_SDC=$(CHECKS_BAD)/late_derate.sdc CHECKS_DIR=$(CHECKS_BAD))
	@test -f $(CHECKS_DIR)/scan/chains.tsv || { echo "checks-bad-inputs: run check-scan-chains first"; exit 1; }
	python3 tests/cases/checks/tie_scan_enable.py $(CHECK_NETLIST) $(CHECKS_BAD)/scan_enable_tied.v $(CHECKS_DIR)/scan/chains.tsv 5 100
	$(call expect_failure,scan_enable_tied,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-scan-chains CHECK_NETLIST=$(CHECKS_BAD)/scan_enable_tied.v CHECKS_DIR=$(CHECKS_BAD))
	python3 tests/cases/checks/cut_scan_input.py $(CHECK_NETLIST) $(CHECKS_BAD)/scan_input_cut.v $(CHECKS_DIR)/scan/chains.tsv 9 600
	$(call expect_failure,scan_input_cut,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-scan-chains CHECK_NETLIST=$(CHECKS_BAD)/scan_input_cut.v CHECKS_DIR=$(CHECKS_BAD))
	@test -f $(CHECKS_DIR)/power/load.mw || { echo "checks-bad-inputs: run check-idle-power first"; exit 1; }
	$(call expect_failure,idle_power,python3 scripts/idle_power.py $(CHECKS_DIR)/power/load.mw $(CHECKS_DIR)/power/load.mw)
	$(call expect_failure,xcheck,$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory xcheck XCHECK_TOP=xcheck_unknown_output XCHECK_FILES=tests/cases/checks/xcheck_unknown_output.sv XCHECK_DIR=$(CHECKS_BAD)/xcheck)
	@echo "checks-bad-inputs: every bad input failed its check"

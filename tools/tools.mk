# Tool commands

# Tools
SYNTH := gatesyn
PNR := laypnr
PNR_FLAGS := -no_init -no_splash -exit -threads $(THREADS)
SIM := poppy
EQUIV := eqcheck

# Versions, for the stamps
SYNTH_VERSION = $(SYNTH) --version
EQUIV_VERSION = { $(SYNTH) --version; $(EQUIV) --version; }
SIM_VERSION = $(SIM) --version

# Synthesis of the functional netlist, with stages for the equivalence checker
# The tool's logic optimiser needs a short TMPDIR to avoid a hang.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_COMMAND = env TMPDIR=/tmp TOP=$(TOP) LEAVES=$(LEAVES) RTL_FILES="$(RTL_FILES)" RTL_DEFINES="$(RTL_DEFINES)" SDC_FILE=$(FUNC_SDC) \
	SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT)

# Equivalence of a netlist against the RTL
EQUIV_SCRIPT := tools/equiv.sh
EQUIV_COMMAND = env TOP=$(TOP) LEAVES=$(LEAVES) RTL_FILES="$(RTL_FILES)" RTL_DEFINES="$(RTL_DEFINES)" NETLIST=$(EQ_NETLIST) \
	STAGES=$(SYNTH_DIR)/stages EQ_DIR=$(EQ_DIR) THREADS=$(THREADS) EQ_WALL_S=$(EQ_WALL_S) $(EQUIV_SCRIPT)

# Testbench runs, and the four-state run from unknown registers
SIM_SCRIPT := tools/sim.sh
SIM_BENCH_COMMAND = env DESIGN=$(DESIGN) SIM_DIR=$(BENCH_DIR) $(SIM_SCRIPT) bench
SIM_XCHECK_COMMAND = env DESIGN=$(DESIGN) SIM_DIR=$(XCHECK_DIR) XCHECK_TOP="$(XCHECK_TOP)" XCHECK_FILES="$(XCHECK_FILES)" \
	XCHECK_PLUSARGS="$(XCHECK_PLUSARGS)" $(SIM_SCRIPT) xcheck

# Files that these commands read
TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT) $(EQUIV_SCRIPT) $(SIM_SCRIPT)

# ============================================================================
# tools.mk
# Tool commands and options of the flow
# ============================================================================

THREADS ?= 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_TOOL   = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_CMD    = $(SYNTH_TOOL) --run-record $(BUILD_DIR)/logs/synth.record $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

PNR_TOOL = laypnr
PNR_CMD  = $(PNR_TOOL) -no_init -no_splash -exit -threads $(THREADS)

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------

SIM_TOOL   = poppy
EQUIV_TOOL = eqcheck

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) -version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Four-state reset check, compiled and run at once from X
XCHECK_TOP = wgu_xcheck_tb
XCHECK_CMD = $(SIM_TOOL) sim --top $(XCHECK_TOP) --seed 1 --threads 1 --build-threads 2

# Top-level testbench at LANES_PER_TILE = 1. The bench is split into small
# functions and built at -O1, because the default build of its largest file
# had not finished after 28 minutes.
BENCH_SIZE1_CMD = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  --output-split-cfuncs 1000 --build-jobs 2 \
                  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE="

# ----------------------------------------------------------------------------
# Scan shift test
# ----------------------------------------------------------------------------

# The cell models carry no time unit of their own, and the netlist runs
# without delays from X
SCAN_SIM_CMD = $(SIM_TOOL) sim --top wgu_scan_tb --seed 1 --threads 1 --build-threads 2 \
               -nospecify --timescale 1ns/1ps

# ----------------------------------------------------------------------------
# Layout tool options
# ----------------------------------------------------------------------------

# The tree builder spends skew on timing unless it is bounded, and the port
# registers then drift from the mean arrival
CTS_ARGS = -max_skew 25 -max_slew 60
export CTS_ARGS

# Hold repair pads only the ends that miss the margin. Without the option it
# also pads ends that meet it, by up to 0.6% of the cell area in each call.
HOLD_REPAIR_ARGS = -hold_missed_only
export HOLD_REPAIR_ARGS

# ============================================================================
# Makefile
# Build of the Sieg-WGU levels from RTL to layout
# ============================================================================

LEVELS = wgu_tile wgu_store wgu_top
LEVEL ?= wgu_top

ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif

SHELL := /bin/bash
.DELETE_ON_ERROR:

include tools/tools.mk

# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------

BUILD_DIR   = build/$(LEVEL)
SETTINGS    = flow/settings/$(LEVEL).tcl
SDC_FUNC    = constraints/$(LEVEL).func.sdc
SDC_SHIFT   = constraints/$(LEVEL).shift.sdc
SIGNOFF_CFG = signoff/$(LEVEL).toml

ifeq ($(LEVEL),wgu_top)
DESIGN_JSON = design.json
else
DESIGN_JSON = designs/$(LEVEL).json
endif

# Lists of the design description, empty while the file is missing
design_list = $(shell python3 -c 'import json, sys; \
  value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; \
  value = [f"{k}={v}" for k, v in value.items()] if isinstance(value, dict) else value; \
  print(" ".join(value))' $(DESIGN_JSON) $(1) 2>/dev/null)

ifndef RTL_FILES
RTL_FILES            := $(call design_list,files)
VERILOG_INCLUDE_DIRS := $(call design_list,inc)
VERILOG_DEFINES      := $(call design_list,defines)
endif
VERILOG_INCLUDE_DIRS ?=
VERILOG_DEFINES      ?=

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

FLOW_HOME   ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR      = $(PLATFORM_DIR)/lib/NLDM

# Logic cells of one corner and threshold voltage
logic_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(2)_$(1)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_$(2)_$(1)_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_$(2)_$(1)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(2)_$(1)_nldm_211120.lib.gz
seq_lib    = $(LIB_DIR)/asap7sc7p5t_SEQ_$(2)_$(1)_nldm_220123.lib

# Flops and clock cells come from LVT alone
corner_libs = $(call logic_libs,$(1),LVT) $(call seq_lib,$(1),LVT) \
              $(call logic_libs,$(1),RVT) \
              $(call logic_libs,$(1),SLVT)

SLOW_LIB_FILES    = $(call corner_libs,SS)
TYPICAL_LIB_FILES = $(call corner_libs,TT)
FAST_LIB_FILES    = $(call corner_libs,FF)
MACRO_LIB_FILES   = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
SYNTH_LIB_FILES   = $(SLOW_LIB_FILES)
SIGNOFF_SDC_DIR   = /opt/signoff

# The top times its partitions by their own slow views once their layouts
# have written them, and by their ports alone before that
SYNTH_BLACKBOX_LIB_FILES =
ifeq ($(LEVEL),wgu_top)
SYNTH_BLACKBOX_LIB_FILES = $(wildcard build/wgu_tile/wgu_tile_ss.lib build/wgu_store/wgu_store_ss.lib)
endif

export LEVEL BUILD_DIR SETTINGS SDC_FUNC SDC_SHIFT THREADS
export RTL_FILES VERILOG_INCLUDE_DIRS VERILOG_DEFINES
export PLATFORM_DIR SLOW_LIB_FILES TYPICAL_LIB_FILES FAST_LIB_FILES MACRO_LIB_FILES
export SYNTH_LIB_FILES SYNTH_BLACKBOX_LIB_FILES SIGNOFF_SDC_DIR

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the sums of its inputs or its settings
# change, so a stage whose inputs were rebuilt byte for byte stays as it is.
# $(1): settings text, $(2): input files
define content_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(strip $(1))'; md5sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

STAMP_DIR = $(BUILD_DIR)/stamps

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_BLACKBOX_LIB_FILES) $(SDC_FUNC) $(SETTINGS) $(SYNTH_SCRIPT) tools/tools.mk

$(STAMP_DIR)/1_synth: $(SYNTH_INPUTS) FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files: $(DESIGN_JSON) is missing or empty"; exit 1; }
	@echo "black-box views: $(or $(SYNTH_BLACKBOX_LIB_FILES),none)"
	$(call content_stamp,$(VERILOG_DEFINES) $(VERILOG_INCLUDE_DIRS) $(SYNTH_LIB_FILES) $(MACRO_LIB_FILES),$(SYNTH_INPUTS))

$(BUILD_DIR)/synth.v: $(STAMP_DIR)/1_synth
	@mkdir -p $(BUILD_DIR)/logs
	SDC_FILE=$(SDC_FUNC) $(SYNTH_CMD) > $(BUILD_DIR)/logs/1_synth.log 2>&1 || { tail -20 $(BUILD_DIR)/logs/1_synth.log; exit 1; }
	@tail -5 $(BUILD_DIR)/logs/1_synth.log

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Each stage reads the checkpoint of the one before and writes its own.
# INPUT_DB and OUTPUT_DB name them for flow/<stage>.tcl.
LAYOUT_COMMON = $(SETTINGS) $(SDC_FUNC) $(SDC_SHIFT) tools/tools.mk

# Floorplan
$(STAMP_DIR)/2_floorplan: $(BUILD_DIR)/synth.v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl $(LAYOUT_COMMON) FORCE
	$(call content_stamp,$(LEVEL),$(filter-out FORCE,$^))

$(BUILD_DIR)/2_floorplan.odb: $(STAMP_DIR)/2_floorplan
	@mkdir -p $(BUILD_DIR)/logs
	INPUT_DB=$(BUILD_DIR)/synth.v OUTPUT_DB=$@ $(PNR_CMD) -log $(BUILD_DIR)/logs/2_floorplan.log flow/floorplan.tcl

# Placement
$(STAMP_DIR)/3_place: $(BUILD_DIR)/2_floorplan.odb flow/place.tcl $(LAYOUT_COMMON) FORCE
	$(call content_stamp,$(LEVEL),$(filter-out FORCE,$^))

$(BUILD_DIR)/3_place.odb: $(STAMP_DIR)/3_place
	@mkdir -p $(BUILD_DIR)/logs
	INPUT_DB=$(BUILD_DIR)/2_floorplan.odb OUTPUT_DB=$@ $(PNR_CMD) -log $(BUILD_DIR)/logs/3_place.log flow/place.tcl

# Clock tree
$(STAMP_DIR)/4_cts: $(BUILD_DIR)/3_place.odb flow/cts.tcl $(LAYOUT_COMMON) FORCE
	$(call content_stamp,$(LEVEL),$(filter-out FORCE,$^))

$(BUILD_DIR)/4_cts.odb: $(STAMP_DIR)/4_cts
	@mkdir -p $(BUILD_DIR)/logs
	INPUT_DB=$(BUILD_DIR)/3_place.odb OUTPUT_DB=$@ $(PNR_CMD) -log $(BUILD_DIR)/logs/4_cts.log flow/cts.tcl

# Routing
$(STAMP_DIR)/5_route: $(BUILD_DIR)/4_cts.odb flow/route.tcl $(LAYOUT_COMMON) FORCE
	$(call content_stamp,$(LEVEL),$(filter-out FORCE,$^))

$(BUILD_DIR)/5_route.odb: $(STAMP_DIR)/5_route
	@mkdir -p $(BUILD_DIR)/logs
	INPUT_DB=$(BUILD_DIR)/4_cts.odb OUTPUT_DB=$@ $(PNR_CMD) -log $(BUILD_DIR)/logs/5_route.log flow/route.tcl

# Final database, DEF and GDS
$(STAMP_DIR)/6_final: $(BUILD_DIR)/5_route.odb flow/final.tcl $(LAYOUT_COMMON) FORCE
	$(call content_stamp,$(LEVEL),$(filter-out FORCE,$^))

$(BUILD_DIR)/6_final.odb: $(STAMP_DIR)/6_final
	@mkdir -p $(BUILD_DIR)/logs
	INPUT_DB=$(BUILD_DIR)/5_route.odb OUTPUT_DB=$@ $(PNR_CMD) -log $(BUILD_DIR)/logs/6_final.log flow/final.tcl

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The final stage writes the DEF, netlist, SPEF, SDC and a partition's LEF
# abstract. Each timing view comes from a session of its own, and the GDS
# from KLayout.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_LEF_FILES  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CELL_GDS_FILES  = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

ifeq ($(LEVEL),wgu_top)
CELL_LEF_FILES += build/wgu_tile/wgu_tile.lef build/wgu_store/wgu_store.lef
CELL_GDS_FILES += build/wgu_tile/6_final.gds build/wgu_store/6_final.gds
TIMING_VIEWS    =
else
TIMING_VIEWS    = $(foreach corner,ss tt ff,$(BUILD_DIR)/$(LEVEL)_$(corner).lib)
endif

$(BUILD_DIR)/$(LEVEL)_%.lib: $(BUILD_DIR)/6_final.odb flow/views.tcl
	VIEW_CORNER=$* INPUT_DB=$< $(PNR_CMD) -log $(BUILD_DIR)/logs/6_view_$*.log flow/views.tcl

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb flow/gds_merge.py
	$(KLAYOUT_PYTHON) flow/gds_merge.py --def $(BUILD_DIR)/6_final.def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(CELL_LEF_FILES) \
	  --gds $(CELL_GDS_FILES) --allow-empty 'fakeram_.*' --output $@

.PHONY: views
views: $(BUILD_DIR)/6_final.gds $(TIMING_VIEWS)

# ----------------------------------------------------------------------------
# Targets by stage
# ----------------------------------------------------------------------------

.PHONY: synth floorplan place cts route final synth-all
synth:     $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place:     $(BUILD_DIR)/3_place.odb
cts:       $(BUILD_DIR)/4_cts.odb
route:     $(BUILD_DIR)/5_route.odb
final:     $(BUILD_DIR)/6_final.odb

synth-all:
	for level in $(LEVELS); do $(MAKE) synth LEVEL=$$level || exit 1; done

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff-validate signoff-function signoff-early signoff-level

signoff-validate:
	signoff validate $(SIGNOFF_CFG)

signoff-function:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench --out build/signoff-fn-$(LEVEL)

# Early checks run on the placed DEF once there is one, else on the netlist
EARLY_INPUT = $(firstword $(wildcard $(BUILD_DIR)/3_place.def) $(BUILD_DIR)/synth.v)

signoff-early: $(BUILD_DIR)/synth.v
	signoff run $(SIGNOFF_CFG) --early $(EARLY_INPUT) --out build/signoff-early-$(LEVEL)

signoff-level: $(BUILD_DIR)/6_final.odb
	signoff run $(SIGNOFF_CFG)

# ----------------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------------

.PHONY: versions clean

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD_DIR)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Keys of the top's design description, in order and without repeats
top_description = $(shell python3 -c 'import json, sys, functools; \
  top = json.load(open("design.json")); \
  found = []; \
  [found.extend([f"{k}={v}" for k, v in value.items()] if isinstance(value, dict) else \
                [value] if isinstance(value, str) else value) \
   for value in [functools.reduce(lambda item, key: (item or {}).get(key), path.split("."), top) or [] \
                 for path in sys.argv[1:]]]; \
  print(" ".join(dict.fromkeys(found)))' $(1) 2>/dev/null)

CHECK_DIR    = build/xcheck
CHECK_MODELS = sim/fakeram_256x128.sv sim/fakeram_256x64.sv sim/ICGx1_ASAP7_75t_L.sv

XCHECK_FILES    = $(call top_description,files) $(CHECK_MODELS) tests/xcheck/wgu_xcheck_tb.sv
XCHECK_INCLUDES = $(call top_description,inc)
XCHECK_DEFINES  = $(call top_description,defines)
XCHECK_LOG      = $(CHECK_DIR)/xcheck.log

.PHONY: xcheck bench-size1

xcheck:
	@test -f design.json || { echo "xcheck: design.json is missing"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	timeout 600 $(XCHECK_CMD) $(addprefix +incdir+,$(XCHECK_INCLUDES)) $(addprefix +define+,$(XCHECK_DEFINES)) \
	  $(XCHECK_FILES) > $(XCHECK_LOG) 2>&1 || { tail -30 $(XCHECK_LOG); echo "xcheck: the simulator failed"; exit 1; }
	@grep -qx 'XCHECK PASS' $(XCHECK_LOG) || { tail -30 $(XCHECK_LOG); echo "xcheck: no XCHECK PASS line"; exit 1; }
	@! grep -q 'XCHECK FAIL' $(XCHECK_LOG) || { echo "xcheck: XCHECK FAIL in $(XCHECK_LOG)"; exit 1; }
	@grep -E 'reads|XCHECK' $(XCHECK_LOG)

# The workload at LANES_PER_TILE = 1, outside the sign-off configuration
SIZE1_DIR      = $(CHECK_DIR)/size1
SIZE1_TOP      = $(call top_description,bench.top)
SIZE1_FILES    = $(call top_description,files) $(CHECK_MODELS) $(call top_description,bench.files)
SIZE1_INCLUDES = $(call top_description,inc bench.inc)
SIZE1_DEFINES  = $(filter-out WGU_LANES_PER_TILE%,$(call top_description,defines bench.defines)) WGU_LANES_PER_TILE=1
SIZE1_LOG      = $(SIZE1_DIR)/workload.log

bench-size1:
	@test -f design.json || { echo "bench-size1: design.json is missing"; exit 1; }
	@test -n "$(SIZE1_TOP)" || { echo "bench-size1: design.json names no bench"; exit 1; }
	@rm -rf $(SIZE1_DIR)/obj
	@mkdir -p $(SIZE1_DIR)
	timeout 1800 $(BENCH_SIZE1_CMD) --top-module $(SIZE1_TOP) --Mdir $(SIZE1_DIR)/obj -o bench \
	  $(addprefix +incdir+,$(SIZE1_INCLUDES)) $(addprefix +define+,$(SIZE1_DEFINES)) \
	  $(SIZE1_FILES) > $(SIZE1_DIR)/build.log 2>&1 || { tail -30 $(SIZE1_DIR)/build.log; echo "bench-size1: build failed"; exit 1; }
	timeout 600 $(SIZE1_DIR)/obj/bench +test=workload +seed=1 +period_ns=0.714 > $(SIZE1_LOG) 2>&1 || \
	  { tail -30 $(SIZE1_LOG); echo "bench-size1: the run failed"; exit 1; }
	@grep -q 'LANES_PER_TILE 1,' $(SIZE1_LOG) || { echo "bench-size1: the run was not at size 1"; exit 1; }
	@test "$$(grep -v '^- ' $(SIZE1_LOG) | tail -1)" = "BENCH PASS" || { tail -30 $(SIZE1_LOG); echo "bench-size1: no BENCH PASS line"; exit 1; }
	@! grep -q -E 'BENCH FAIL|%Error|^ERROR' $(SIZE1_LOG) || { echo "bench-size1: errors in $(SIZE1_LOG)"; exit 1; }
	@grep -E 'FIGURE|BENCH' $(SIZE1_LOG)

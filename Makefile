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

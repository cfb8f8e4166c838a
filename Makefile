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
SYNTH_BLACKBOX_LIB_FILES = $(wildcard $(PARTITION_VIEW_DIR)/wgu_tile/wgu_tile_ss.lib $(PARTITION_VIEW_DIR)/wgu_store/wgu_store_ss.lib)
endif

# The top reads its partitions' views from their build folders, or from a
# folder that holds one set while the partitions are rebuilt
PARTITION_VIEW_DIR ?= build

export LEVEL BUILD_DIR SETTINGS SDC_FUNC SDC_SHIFT THREADS
export RTL_FILES VERILOG_INCLUDE_DIRS VERILOG_DEFINES
export PLATFORM_DIR SLOW_LIB_FILES TYPICAL_LIB_FILES FAST_LIB_FILES MACRO_LIB_FILES
export SYNTH_LIB_FILES SYNTH_BLACKBOX_LIB_FILES SIGNOFF_SDC_DIR PARTITION_VIEW_DIR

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
$(STAMP_DIR)/2_floorplan: $(BUILD_DIR)/synth.v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl $(LAYOUT_COMMON) \
  $(if $(filter wgu_top,$(LEVEL)),$(wildcard $(foreach block,wgu_tile wgu_store,$(PARTITION_VIEW_DIR)/$(block)/$(block).lef \
    $(PARTITION_VIEW_DIR)/$(block)/$(block)_ss.lib $(PARTITION_VIEW_DIR)/$(block)/$(block)_place.lef \
    $(PARTITION_VIEW_DIR)/$(block)/$(block)_place_ss.lib))) FORCE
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
$(STAMP_DIR)/4_cts: $(BUILD_DIR)/3_place.odb flow/cts.tcl flow/scan_regroup.tcl $(LAYOUT_COMMON) FORCE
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

# Timing ECO on the routed database
$(STAMP_DIR)/5_eco: $(BUILD_DIR)/5_route.odb flow/eco.tcl $(LAYOUT_COMMON) FORCE
	$(call content_stamp,$(LEVEL),$(filter-out FORCE,$^))

$(BUILD_DIR)/5_eco.odb: $(STAMP_DIR)/5_eco
	@mkdir -p $(BUILD_DIR)/logs
	INPUT_DB=$(BUILD_DIR)/5_route.odb OUTPUT_DB=$@ $(PNR_CMD) -log $(BUILD_DIR)/logs/5_eco.log flow/eco.tcl

.PHONY: eco
eco: $(BUILD_DIR)/5_eco.odb

# Final database, DEF and GDS
$(STAMP_DIR)/6_final: $(BUILD_DIR)/5_eco.odb flow/final.tcl $(LAYOUT_COMMON) FORCE
	$(call content_stamp,$(LEVEL),$(filter-out FORCE,$^))

$(BUILD_DIR)/6_final.odb: $(STAMP_DIR)/6_final
	@mkdir -p $(BUILD_DIR)/logs
	INPUT_DB=$(BUILD_DIR)/5_eco.odb OUTPUT_DB=$@ $(PNR_CMD) -log $(BUILD_DIR)/logs/6_final.log flow/final.tcl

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
# The merge reads a relative LEF path from the DEF's folder, so the block
# abstracts are named in full
CELL_LEF_FILES += $(abspath $(PARTITION_VIEW_DIR)/wgu_tile/wgu_tile.lef $(PARTITION_VIEW_DIR)/wgu_store/wgu_store.lef)
CELL_GDS_FILES += $(PARTITION_VIEW_DIR)/wgu_tile/6_final.gds $(PARTITION_VIEW_DIR)/wgu_store/6_final.gds
TIMING_VIEWS    =
else
TIMING_VIEWS    = $(foreach corner,ss tt ff,$(BUILD_DIR)/$(LEVEL)_$(corner).lib)
endif

# The views follow the content of the final database and of what they are
# merged with, not the dates of the files, so a database that was rebuilt
# without its views is never read beside views of an earlier one
$(STAMP_DIR)/6_views: $(BUILD_DIR)/6_final.odb flow/views.tcl flow/gds_merge.py \
  $(if $(filter wgu_top,$(LEVEL)),$(filter-out $(PLATFORM_DIR)/%,$(CELL_LEF_FILES) $(CELL_GDS_FILES))) FORCE
	$(call content_stamp,$(LEVEL),$(filter-out FORCE,$^))

$(BUILD_DIR)/$(LEVEL)_%.lib: $(STAMP_DIR)/6_views
	VIEW_CORNER=$* INPUT_DB=$(BUILD_DIR)/6_final.odb $(PNR_CMD) -log $(BUILD_DIR)/logs/6_view_$*.log flow/views.tcl

$(BUILD_DIR)/6_final.gds: $(STAMP_DIR)/6_views
	$(KLAYOUT_PYTHON) flow/gds_merge.py --def $(BUILD_DIR)/6_final.def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(CELL_LEF_FILES) \
	  --gds $(CELL_GDS_FILES) --allow-empty 'fakeram_.*' --output $@

.PHONY: views
views: $(BUILD_DIR)/6_final.gds $(TIMING_VIEWS)

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

# OpenROAD draws the final DEF offscreen, the top with its partitions as
# abstracts. The image is written in the build folder first, so a run that
# draws nothing leaves the committed picture as it was.
PICTURE_TOOL ?= openroad
PICTURE_FILE  = doc/figures/$(LEVEL)_layout.png

.PHONY: picture
picture:
	@test -f $(BUILD_DIR)/6_final.def || { echo "picture: $(BUILD_DIR)/6_final.def is missing"; exit 1; }
	@rm -f $(BUILD_DIR)/picture.png
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(BUILD_DIR)/6_final.def \
	  PARTITION_LEF_FILES="$(filter-out $(PLATFORM_DIR)/%,$(CELL_LEF_FILES))" IMAGE_FILE=$(BUILD_DIR)/picture.png \
	  $(PICTURE_TOOL) -no_init -exit -threads $(THREADS) flow/picture.tcl > $(BUILD_DIR)/logs/picture.log 2>&1
	@test -s $(BUILD_DIR)/picture.png || { tail -20 $(BUILD_DIR)/logs/picture.log; echo "picture: no image written"; exit 1; }
	cp $(BUILD_DIR)/picture.png $(PICTURE_FILE)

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
TOP_DESCRIPTION ?= design.json
top_description = $(shell python3 -c 'import json, sys, functools; \
  top = json.load(open("$(TOP_DESCRIPTION)")); \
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
	@test -f $(TOP_DESCRIPTION) || { echo "xcheck: $(TOP_DESCRIPTION) is missing"; exit 1; }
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

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

include tools/equiv.mk
include a1.mk
include handoff.mk

# The checker takes no path through a symbolic link and no input in its own
# folder, so it runs in the real build folder with its inputs one folder down
EQUIV_ROOT       = $(realpath build)
EQUIV_DIR        = $(EQUIV_ROOT)/equiv/$(LEVEL)
EQUIV_INPUTS     = $(EQUIV_DIR)/inputs
EQUIV_LOG        = $(EQUIV_DIR)/check.out
EQUIV_BLACKBOXES = $(shell echo 'source $(SETTINGS); puts $$::env(SYNTH_BLACKBOXES)' | tclsh)

# Layout checkpoints in flow order. One counts while it is newer than its
# stamp and was built from the netlist or checkpoint now in place, so the
# search ends at a stage that failed or was left behind. Edits to scripts and
# settings alone do not stop it, because they leave the netlist as it is.
EQUIV_STAGES = 2_floorplan 3_place 4_cts 5_route 5_eco 6_final

.PHONY: equiv
equiv:
	@test -n "$(EQUIV_ROOT)" || { echo "equiv: no build folder"; exit 1; }
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_INPUTS)

	@current() { test -f $$1 && test -f $(STAMP_DIR)/$$2 && test $$1 -nt $(STAMP_DIR)/$$2 && \
	    grep -E '\.(odb|s?v)$$' $(STAMP_DIR)/$$2 | md5sum -c --status; }; \
	  current $(BUILD_DIR)/synth.v 1_synth || { echo "equiv: $(BUILD_DIR)/synth.v is missing or older than the RTL"; exit 1; }; \
	  netlist_source=$(BUILD_DIR)/synth.v; \
	  for stage in $(EQUIV_STAGES); do \
	    current $(BUILD_DIR)/$$stage.odb $$stage || break; \
	    netlist_source=$(BUILD_DIR)/$$stage.odb; \
	  done; \
	  echo "equiv: $(LEVEL) netlist from $$netlist_source"; \
	  if [ "$${netlist_source##*.}" = odb ]; then \
	    INPUT_DB=$$netlist_source OUTPUT_NETLIST=$(EQUIV_INPUTS)/layout.v \
	      $(PNR_CMD) -log $(EQUIV_DIR)/write_netlist.log flow/write_netlist.tcl > /dev/null || \
	      { tail -20 $(EQUIV_DIR)/write_netlist.log; echo "equiv: the netlist was not written"; exit 1; }; \
	  else \
	    cp $$netlist_source $(EQUIV_INPUTS)/layout.v; \
	  fi
	@$(EQUIV_NETLIST_CMD) $(EQUIV_INPUTS)/layout.v $(EQUIV_INPUTS)/netlist.v

	@$(EQUIV_REF_CMD) > $(EQUIV_DIR)/reference.log 2>&1 || \
	  { tail -20 $(EQUIV_DIR)/reference.log; echo "equiv: the reference was not written"; exit 1; }
	@$(EQUIV_HINTS_CMD)
	@$(EQUIV_JOB_CMD)

	@start=$$(date +%s); \
	  $(EQUIV_CHECK_CMD) > $(EQUIV_LOG) 2>&1; status=$$?; \
	  grep -h 'Verdict' $(EQUIV_LOG) | tail -1; \
	  echo "equiv: $(LEVEL) exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 || { tail -30 $(EQUIV_LOG); echo "equiv: $(LEVEL) is not proved"; exit 1; }

# Every level is checked, and the target fails at the end if one was not proved
.PHONY: equiv-all
equiv-all:
	@failed=""; \
	  for level in $(LEVELS); do $(MAKE) --no-print-directory equiv LEVEL=$$level || failed="$$failed $$level"; done; \
	  test -z "$$failed" || { echo "equiv: not proved:$$failed"; exit 1; }

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Placement reruns when the spare script changes
$(STAMP_DIR)/3_place: flow/spares.tcl

# The newest layout of the level. Tie wiring is judged once it is routed.
SPARE_DEF    = $(firstword $(shell ls -t $(wildcard $(addprefix $(BUILD_DIR)/,6_final.def 5_route.def 3_place.def)) 2>/dev/null) \
                 $(BUILD_DIR)/3_place.def)
SPARE_ROUTED = $(if $(filter %/3_place.def,$(SPARE_DEF)),,--routed)
SPARE_BLOCKS = $(if $(filter wgu_top,$(LEVEL)),--block wgu_tile --block wgu_store)

.PHONY: spare-check spare-check-all

spare-check:
	@test -f $(SPARE_DEF) || { echo "spare-check: $(SPARE_DEF) is missing"; exit 1; }
	python3 scripts/check_spares.py --level $(LEVEL) --def $(SPARE_DEF) \
	  --lef-dir $(PLATFORM_DIR)/lef $(SPARE_ROUTED) $(SPARE_BLOCKS)

spare-check-all:
	status=0; for level in $(LEVELS); do $(MAKE) --no-print-directory spare-check LEVEL=$$level || status=1; done; exit $$status

# ----------------------------------------------------------------------------
# Scan shift test
# ----------------------------------------------------------------------------

# Placement stitches the chains
$(STAMP_DIR)/3_place: flow/scan_stitch.tcl

# Every level is tested on the netlist of its latest checkpoint, and the top
# with its partitions' own. Placement stitches the chains and the clock tree
# stage regroups them, so a checkpoint from before the regrouping does not
# match the chain description and fails the test.
SCAN_SOURCE_DIR ?= build
SCAN_STAGE      ?=
SCAN_STAGES      = 6_final 5_eco 5_route 4_cts 3_place
SCAN_DIR         = build/scan/check
SCAN_PARTITIONS  = $(if $(filter wgu_top,$(LEVEL)),wgu_tile wgu_store)
SCAN_NETLISTS    = $(foreach level,$(SCAN_PARTITIONS) $(LEVEL),$(SCAN_DIR)/$(level).v)
SCAN_LOG         = $(SCAN_DIR)/$(LEVEL)/shift.log

# Cell models come from the slow libraries' functions, except the clock
# gate, whose Liberty view has none
SCAN_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(call logic_libs,SS,$(vt)) $(call seq_lib,SS,$(vt)))
SCAN_MODELS    = $(SCAN_DIR)/asap7_cells.v $(CHECK_MODELS)

$(SCAN_DIR)/asap7_cells.v:
	@mkdir -p $(@D)
	yosys -q -p "$(foreach lib,$(SCAN_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

.PHONY: scan-check scan-check-all

# The netlists are written afresh on every call, so the test never runs on
# one older than its checkpoint
scan-check: $(SCAN_MODELS)
	@mkdir -p $(SCAN_DIR)/logs
	@for level in $(SCAN_PARTITIONS) $(LEVEL); do \
	  stage=$(SCAN_STAGE); \
	  if [ -z "$$stage" ]; then \
	    for stage in $(SCAN_STAGES); do \
	      test -f $(SCAN_SOURCE_DIR)/$$level/$$stage.odb && break; \
	    done; \
	  fi; \
	  for file in $(SCAN_SOURCE_DIR)/$$level/$$stage.odb $(SCAN_SOURCE_DIR)/$$level/scan_chains.txt; do \
	    test -f $$file || { echo "scan-check: $$file is missing"; exit 1; }; \
	  done; \
	  echo "scan-check: $$level from $$stage"; \
	  INPUT_DB=$(SCAN_SOURCE_DIR)/$$level/$$stage.odb OUTPUT_NETLIST=$(SCAN_DIR)/$$level.v \
	    $(PNR_CMD) -log $(SCAN_DIR)/logs/$$level.log tests/scan/scan_netlist.tcl > /dev/null || \
	    { tail -20 $(SCAN_DIR)/logs/$$level.log; echo "scan-check: no netlist of $$level"; exit 1; }; \
	done
	python3 tests/scan/scan_bench.py --description $(SCAN_SOURCE_DIR)/$(LEVEL)/scan_chains.txt \
	  $(foreach level,$(SCAN_PARTITIONS),--partition $(level)=$(SCAN_SOURCE_DIR)/$(level)/scan_chains.txt) \
	  --netlist $(SCAN_DIR)/$(LEVEL).v --out $(SCAN_DIR)/$(LEVEL)
	timeout 1800 $(SCAN_SIM_CMD) +incdir+$(SCAN_DIR)/$(LEVEL) $(SCAN_MODELS) $(SCAN_NETLISTS) \
	  tests/scan/wgu_scan_tb.sv > $(SCAN_LOG) 2>&1 || { tail -30 $(SCAN_LOG); echo "scan-check: $(LEVEL) failed"; exit 1; }
	@grep -qx 'SCAN PASS' $(SCAN_LOG) || { tail -30 $(SCAN_LOG); echo "scan-check: no SCAN PASS line"; exit 1; }
	@! grep -q -E 'SCAN (FAIL|MISMATCH)' $(SCAN_LOG) || { echo "scan-check: errors in $(SCAN_LOG)"; exit 1; }
	@grep -E '^SCAN' $(SCAN_LOG)

scan-check-all:
	@failed=""; \
	  for level in $(LEVELS); do $(MAKE) --no-print-directory scan-check LEVEL=$$level || failed="$$failed $$level"; done; \
	  test -z "$$failed" || { echo "scan-check: failed at$$failed"; exit 1; }

# ----------------------------------------------------------------------------
# Directed tests at the partitions' pins
# ----------------------------------------------------------------------------

# The runs that the partitions' sign-off configurations give these benches,
# as test:seed
PINS_DIR     = $(CHECK_DIR)/pins
PINS_BENCHES = wgu_tile_pins_tb wgu_store_pins_tb wgu_store_grant_tb
PINS_RUNS_wgu_tile_pins_tb   = index_during_pass:1 index_after_last:2 pass_after_reset:3
PINS_RUNS_wgu_store_pins_tb  = reset_at_grant:1 reset_after_read:2
PINS_RUNS_wgu_store_grant_tb = ties:21 random:22 reset_in_traffic:23
PINS_FILES_wgu_store_grant_tb = tests/unit/wgu_store_grant_check.sv
PINS_BUILD_CMD = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --build-jobs 2

.PHONY: pins-bench

pins-bench:
	@test -f $(TOP_DESCRIPTION) || { echo "pins-bench: $(TOP_DESCRIPTION) is missing"; exit 1; }
	@failed=""; \
	  for bench in $(PINS_BENCHES); do \
	    rm -rf $(PINS_DIR)/$$bench; mkdir -p $(PINS_DIR)/$$bench; \
	    timeout 1800 $(PINS_BUILD_CMD) --top-module $$bench --Mdir $(PINS_DIR)/$$bench/obj -o bench \
	      $(addprefix +incdir+,$(call top_description,inc)) $(addprefix +define+,$(call top_description,defines)) \
	      $(call top_description,files) $(CHECK_MODELS) $(PINS_FILES_wgu_store_grant_tb) tests/unit/$$bench.sv > $(PINS_DIR)/$$bench/build.log 2>&1 || \
	      { tail -20 $(PINS_DIR)/$$bench/build.log; failed="$$failed $$bench:build"; continue; }; \
	    case $$bench in \
	      wgu_tile_pins_tb) runs="$(PINS_RUNS_wgu_tile_pins_tb)";; \
	      wgu_store_pins_tb) runs="$(PINS_RUNS_wgu_store_pins_tb)";; \
	      wgu_store_grant_tb) runs="$(PINS_RUNS_wgu_store_grant_tb)";; \
	    esac; \
	    for run in $$runs; do \
	      log=$(PINS_DIR)/$$bench/$${run%%:*}.log; \
	      timeout 600 $(PINS_DIR)/$$bench/obj/bench +test=$${run%%:*} +seed=$${run##*:} > $$log 2>&1; \
	      if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|^ERROR' $$log; then \
	        echo "pass  $$bench $${run%%:*}"; \
	      else \
	        tail -10 $$log; echo "FAIL  $$bench $${run%%:*}"; failed="$$failed $$bench:$${run%%:*}"; \
	      fi; \
	    done; \
	  done; \
	  test -z "$$failed" || { echo "pins-bench: failed at$$failed"; exit 1; }

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The last stage that CI builds at each level. The top goes as far as its
# routed ECO, which repairs the port hold that the route stage leaves
# (the stream and scan inputs, -8.3 ps at FF after routing in run 167).
CI_STAGE_wgu_tile  = final
CI_STAGE_wgu_store = final
CI_STAGE_wgu_top   = eco
CI_STAGE           = $(CI_STAGE_$(LEVEL))
CI_DIR             = build/ci
CI_PARTITIONS      = wgu_tile wgu_store

# A partition hands the top its abstract and timing views. The top is built
# only to its routed ECO and reads no GDS there, so the partition's GDS is merged
# while the top is built.
CI_VIEWS = $(if $(filter final,$(CI_STAGE)),$(TIMING_VIEWS))

# Mutants and coverage run once, at the top, whose bench tests the
# partitions where they stand. Coverage runs from the RTL freeze on.
CI_FUNCTION_CHECKS = lock,design,bench$(if $(filter wgu_top,$(LEVEL)),$(CI_MUTANTS)$(CI_COVERAGE))
CI_MUTANTS ?= ,mutants
CI_COVERAGE ?= ,coverage

# Each sign-off run takes a fixed number of cores rather than the machine's,
# so that a run repeats on any runner. A bench build takes four, and is split
# into four groups as on any machine of four cores or more. The top builds its
# bench three times (plain, for coverage and with mutants), and with fewer
# than 12 cores these builds wait for each other. An early run times both
# modes at all three corners at once.
CI_FUNCTION_CORES = $(if $(filter wgu_top,$(LEVEL)),12,4)
CI_EARLY_CORES    = 6

# ----------------------------------------------------------------------------
# CI steps of one level
# ----------------------------------------------------------------------------

.PHONY: ci-model ci-function ci-build ci-gds ci-early ci-checks

ci-model:
	python3 -m unittest discover -s tests/model
	python3 -m unittest discover -s tests/checks
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory pins-bench

ci-function:
	signoff run $(SIGNOFF_CFG) --only $(CI_FUNCTION_CHECKS) -j $(CI_FUNCTION_CORES) --out $(CI_DIR)/function-$(LEVEL)

ci-build:
	$(MAKE) --no-print-directory $(CI_STAGE) $(CI_VIEWS)

ci-gds:
	$(MAKE) --no-print-directory views

ci-early:
	signoff run $(SIGNOFF_CFG) --early $(BUILD_DIR)/3_place.def -j $(CI_EARLY_CORES) --out build/signoff-early-$(LEVEL)

# Every level's scan check writes the partitions' netlists into one folder,
# so the checks take turns
ci-checks:
	@mkdir -p $(CI_DIR)
	python3 scripts/check_floorplan.py $(LEVEL)
	$(MAKE) --no-print-directory spare-check
	flock $(CI_DIR)/scan.lock $(MAKE) --no-print-directory scan-check
	python3 scripts/check_flow.py --level $(LEVEL) --stage $(CI_STAGE)
	$(MAKE) --no-print-directory equiv

# ----------------------------------------------------------------------------
# CI schedule
# ----------------------------------------------------------------------------

# Every step starts as soon as the steps that it reads from have passed.
# The layout stages keep their own thread count, so the schedule leaves the
# flow's results as they are.
CI_TESTS     = ci-tests
CI_FUNCTIONS = $(LEVELS:%=ci-function-%)
CI_BUILDS    = $(LEVELS:%=ci-build-%)
CI_GDS       = $(CI_PARTITIONS:%=ci-gds-%)
CI_EARLY     = $(LEVELS:%=ci-early-%)
CI_CHECKS    = $(LEVELS:%=ci-checks-%)
CI_STEPS     = $(CI_BUILDS) $(CI_FUNCTIONS) $(CI_TESTS) $(CI_GDS) $(CI_EARLY) $(CI_CHECKS)

.PHONY: ci ci-steps $(CI_STEPS)

ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_STEPS:%=$(CI_DIR)/%.log)
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -j $(words $(CI_STEPS)) -k --output-sync=target ci-steps; status=$$?; \
	  echo "ci: $$(( $$(date +%s) - start )) s"; \
	  grep -h -E '^SIGNOFF' $(CI_FUNCTIONS:%=$(CI_DIR)/%.log) $(CI_EARLY:%=$(CI_DIR)/%.log) 2>/dev/null; \
	  grep -h -E '^wgu_[a-z]+ +[a-z]+ ' $(CI_CHECKS:%=$(CI_DIR)/%.log) 2>/dev/null; \
	  test $$status = 0 || { echo "ci: failed"; exit 1; }
	@echo "ci: every check passed"

ci-steps: $(CI_STEPS)

# The top is built on its partitions' abstracts and timing views. Its
# sign-off configuration also names their GDS, so its checks wait for that.
ci-build-wgu_top: $(CI_PARTITIONS:%=ci-build-%)
ci-early-wgu_top ci-checks-wgu_top: $(CI_GDS)

# A step runs in a make of its own, with its output kept in a log and its
# time on the console, and the end of the log as well if it fails. -j1 keeps
# the step's own targets one at a time, as in a plain make call.
define ci_step
	@start=$$(date +%s); \
	  if $(MAKE) --no-print-directory -j1 $(1) > $(CI_DIR)/$@.log 2>&1; then \
	    echo "pass  $@  $$(( $$(date +%s) - start )) s"; \
	  else \
	    tail -40 $(CI_DIR)/$@.log; echo "FAIL  $@  $$(( $$(date +%s) - start )) s"; exit 1; \
	  fi
endef

$(CI_TESTS):
	$(call ci_step,ci-model)

$(CI_FUNCTIONS): ci-function-%:
	$(call ci_step,ci-function LEVEL=$*)

$(CI_BUILDS): ci-build-%:
	$(call ci_step,ci-build LEVEL=$*)

$(CI_GDS): ci-gds-%: ci-build-%
	$(call ci_step,ci-gds LEVEL=$*)

$(CI_EARLY): ci-early-%: ci-build-%
	$(call ci_step,ci-early LEVEL=$*)

$(CI_CHECKS): ci-checks-%: ci-build-%
	$(call ci_step,ci-checks LEVEL=$*)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# The top with every partition bound to its final netlist and SPEF, one
# corner a session. Until the top is routed, its netlist and an estimate of
# its wires come from its placed database, and the report says so. The tile
# is also timed alone, for the slack of its kept rounding nets.
FLAT_DIR        = build/checks/flat
FLAT_CORNERS    = ss ff
FLAT_TOP        = wgu_top
FLAT_PARTITIONS = $(if $(filter wgu_top,$(FLAT_TOP)),build/wgu_tile build/wgu_store)
FLAT_KEPT_NETS  = *u_accum_adder.guard *u_accum_adder.round *u_accum_adder.sticky \
                  *u_accum_adder.result_lsb *u_accum_adder.round_or_sticky *u_accum_adder.round_up
FLAT_TOP_STAGE  = $(if $(wildcard build/$(FLAT_TOP)/6_final.v),final,place)
FLAT_TOP_FILES  = $(if $(filter final,$(FLAT_TOP_STAGE)),build/$(FLAT_TOP)/6_final.v build/$(FLAT_TOP)/6_final.spef,\
                    $(FLAT_DIR)/$(FLAT_TOP)_place.v $(FLAT_DIR)/$(FLAT_TOP)_place.spef)
FLAT_ENV        = FLAT_DIR=$(FLAT_DIR) FLAT_TOP=$(FLAT_TOP) FLAT_TOP_STAGE=$(FLAT_TOP_STAGE) \
                  FLAT_PARTITIONS="$(FLAT_PARTITIONS)" FLAT_KEPT_NETS="$(FLAT_KEPT_NETS)" \
                  SETTINGS=flow/settings/$(FLAT_TOP).tcl SDC_DIR=constraints
FLAT_REPORT     = $(FLAT_DIR)/$(FLAT_TOP)_$(FLAT_CORNER).txt

.PHONY: flat-timing flat-timing-corner

flat-timing:
	@failed=""; \
	  for corner in $(FLAT_CORNERS); do \
	    $(MAKE) --no-print-directory flat-timing-corner FLAT_CORNER=$$corner || failed="$$failed $$corner"; \
	  done; \
	  test -z "$$failed" || { echo "flat-timing: failed at$$failed"; exit 1; }

flat-timing-corner:
	@mkdir -p $(FLAT_DIR)/logs
	@rm -f $(FLAT_REPORT)
	$(if $(filter place,$(FLAT_TOP_STAGE)),$(FLAT_ENV) FLAT_CORNER=$(FLAT_CORNER) FLAT_ESTIMATE=1 \
	  FLAT_TOP_DB=build/$(FLAT_TOP)/3_place.odb $(PNR_CMD) -log $(FLAT_DIR)/logs/$(FLAT_TOP)_estimate.log \
	  flow/flat_timing.tcl > /dev/null)
	$(FLAT_ENV) FLAT_CORNER=$(FLAT_CORNER) FLAT_TOP_NETLIST=$(word 1,$(FLAT_TOP_FILES)) FLAT_TOP_SPEF=$(word 2,$(FLAT_TOP_FILES)) \
	  $(PNR_CMD) -log $(FLAT_DIR)/logs/$(FLAT_TOP)_$(FLAT_CORNER).log flow/flat_timing.tcl > /dev/null || \
	  { tail -20 $(FLAT_DIR)/logs/$(FLAT_TOP)_$(FLAT_CORNER).log; echo "flat-timing: the $(FLAT_CORNER) session failed"; exit 1; }
	python3 scripts/check_flat_timing.py --top $(FLAT_TOP) --corner $(FLAT_CORNER) $(FLAT_REPORT)

# Each closure check is seen to fail on its bad inputs in tests/cases/checks
.PHONY: test-checks
test-checks:
	python3 -m unittest discover -s tests/checks

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

# Every level is built to its final views and judged by the sign-off command
# and the project's own checks. A1 follows on the A0 layouts of the same run.
# The store has no A1 change, so the A1 top reads the store's A0 run. Each
# step starts as soon as the steps that it reads from have ended, and a
# failed step does not stop the rest: the summary at the end lists every
# step. The whole runs take turns in a fixed order, tile, store, top, A1
# tile, A1 top, since each level's run reads those of its partitions, while
# builds and own checks go on beside them.

# Whole runs take turns through a lock in the build folder. Checkouts that
# share a machine can point SIGNOFF_LOCK at one file.
SIGNOFF_LOCK ?= build/signoff.lock
SIGNOFF_LOGS = build/checks/signoff

# Cores of each whole run, and steps at a time beside it
SIGNOFF_CORES ?= 10
SIGNOFF_JOBS  ?= 4

# The steps call make by its command name, so that make -n lists the recipe
# without running any step
SIGNOFF_MAKE = $(MAKE_COMMAND) --no-print-directory THREADS=$(THREADS)

# RECORD=1 keeps each level's figures in runs/signoff.csv
SIGNOFF_RECORD = $(if $(filter 1,$(RECORD)),--record)

# Steps in the order of the summary
SO_LEVEL_STEPS = $(foreach level,$(LEVELS),so-$(level)-build so-$(level)-signoff so-$(level)-floorplan \
                   so-$(level)-spares so-$(level)-scan so-$(level)-equiv)
SO_CHECK_STEPS = so-flat-timing so-tile-timing so-cells so-kept-nets so-xcheck so-bench-no-lead \
                 so-bench-reset-no-reload so-model-random so-model-stores so-a1-layout so-a1-synth
SO_A1_STEPS    = $(foreach level,$(A1_LEVELS),so-$(level)-a1-signoff so-$(level)-a1-equiv so-$(level)-a1-masks) \
                 so-a1-flat-timing so-a1-scan so-a1-xcheck
SO_STEPS       = $(SO_LEVEL_STEPS) $(SO_CHECK_STEPS) $(SO_A1_STEPS)

.PHONY: signoff signoff-steps $(SO_STEPS)

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/*.result
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) -k signoff-steps; \
	  echo; echo "Sign-off summary ($$(( $$(date +%s) - start )) s)"; \
	  : > $(SIGNOFF_LOGS)/summary.txt; \
	  for step in $(SO_STEPS); do \
	    name=$${step#so-}; \
	    result=$$(cat $(SIGNOFF_LOGS)/$$name.result 2>/dev/null || echo "not run"); \
	    printf '%-28s %s\n' "$$name" "$$result" >> $(SIGNOFF_LOGS)/summary.txt; \
	  done; \
	  cat $(SIGNOFF_LOGS)/summary.txt; \
	  ! grep -q -v ' pass$$' $(SIGNOFF_LOGS)/summary.txt

signoff-steps: $(SO_STEPS)

# A step keeps its output in a log and its result in a file of its own, and
# a failed step prints the end of its log. A failed build stops the steps
# that read its layout; any other step lets the steps after it run.
comma := ,
define so_step
	@echo "== $(@:so-%=%) $$(date +%H:%M:%S)"
	@if $(1) > $(SIGNOFF_LOGS)/$(@:so-%=%).log 2>&1; then \
	  echo pass > $(SIGNOFF_LOGS)/$(@:so-%=%).result; \
	else \
	  echo FAIL > $(SIGNOFF_LOGS)/$(@:so-%=%).result; tail -15 $(SIGNOFF_LOGS)/$(@:so-%=%).log; \
	  $(if $(2),exit 1,true); \
	fi
endef

# A whole run passes only on SIGNOFF PASS. The verdict is the first two words
# of the run's last line, which goes on with the design's name and counts.
so_whole_run = bash -c "flock $(SIGNOFF_LOCK) signoff run signoff/$(1).toml $(SIGNOFF_RECORD) -j $(SIGNOFF_CORES) \
  --out build/signoff-full-$(1) 2>&1 | tee $(SIGNOFF_LOGS)/$(1)-run.out; tail -1 $(SIGNOFF_LOGS)/$(1)-run.out | cut -d ' ' -f 1,2 | grep -qx 'SIGNOFF PASS'"

# Builds: the top reads its partitions' views
so-wgu_top-build: so-wgu_tile-build so-wgu_store-build
$(LEVELS:%=so-%-build): so-%-build:
	$(call so_step,$(SIGNOFF_MAKE) final views LEVEL=$*,stop)

# Whole runs in their order
so-wgu_store-signoff: so-wgu_tile-signoff
so-wgu_top-signoff: so-wgu_tile-signoff so-wgu_store-signoff
$(LEVELS:%=so-%-signoff): so-%-signoff: so-%-build
	$(call so_step,$(call so_whole_run,$*))

# Own checks of each level. The scan checks write the partitions' netlists
# into one folder, so they take turns.
$(LEVELS:%=so-%-floorplan): so-%-floorplan: so-%-build
	$(call so_step,python3 scripts/check_floorplan.py $* --def build/$*/6_final.def)
$(LEVELS:%=so-%-spares): so-%-spares: so-%-build
	$(call so_step,$(SIGNOFF_MAKE) spare-check LEVEL=$*)
$(LEVELS:%=so-%-scan): so-%-scan: so-%-build
	$(call so_step,flock build/scan.lock $(SIGNOFF_MAKE) scan-check LEVEL=$*)
$(LEVELS:%=so-%-equiv): so-%-equiv: so-%-build
	$(call so_step,$(SIGNOFF_MAKE) equiv LEVEL=$*)

# Checks of the whole block and of the RTL and the model
so-flat-timing: so-wgu_top-build
	$(call so_step,$(SIGNOFF_MAKE) flat-timing)
so-tile-timing: so-wgu_tile-build
	$(call so_step,$(SIGNOFF_MAKE) flat-timing-corner FLAT_TOP=wgu_tile FLAT_CORNER=ss)
so-cells: so-wgu_top-build
	$(call so_step,python3 scripts/check_cells.py)
so-kept-nets: so-flat-timing so-tile-timing
	$(call so_step,python3 scripts/check_eco_nets.py --names \
	  --slack-report $(FLAT_DIR)/wgu_tile_ss.txt \
	  --slack-report $(FLAT_DIR)/wgu_top_ss.txt:u_tile0$(comma)u_tile1$(comma)u_tile2$(comma)u_tile3)
so-xcheck so-bench-no-lead so-bench-reset-no-reload so-model-random so-model-stores:
	$(call so_step,$(SIGNOFF_MAKE) $(@:so-%=%))

# A1 layouts on the A0 layouts of this run, and the A1 RTL's netlists
so-a1-layout: so-wgu_top-build
	$(call so_step,$(SIGNOFF_MAKE) a1-current,stop)
so-a1-synth:
	$(call so_step,$(SIGNOFF_MAKE) a1-synth,stop)

# A1 whole runs after every A0 run, the tile first
so-wgu_tile-a1-signoff: so-wgu_top-signoff
so-wgu_top-a1-signoff: so-wgu_tile-a1-signoff so-wgu_store-signoff
$(A1_LEVELS:%=so-%-a1-signoff): so-%-a1-signoff: so-a1-layout so-a1-synth
	$(call so_step,$(call so_whole_run,$*-a1))
$(A1_LEVELS:%=so-%-a1-equiv): so-%-a1-equiv: so-a1-layout so-a1-synth
	$(call so_step,$(SIGNOFF_MAKE) a1-equiv LEVEL=$*)
$(A1_LEVELS:%=so-%-a1-masks): so-%-a1-masks: so-a1-layout
	$(call so_step,$(SIGNOFF_MAKE) a1-masks LEVEL=$*)
so-a1-flat-timing: so-a1-layout
	$(call so_step,$(SIGNOFF_MAKE) a1-flat-timing)
so-a1-scan: so-a1-layout
	$(call so_step,flock build/scan.lock $(SIGNOFF_MAKE) a1-scan-check LEVEL=wgu_top)
so-a1-xcheck:
	$(call so_step,$(SIGNOFF_MAKE) a1-xcheck)

# ----------------------------------------------------------------------------
# Random masks in the cycle model
# ----------------------------------------------------------------------------

# The model of the design as built (row stores, oldest-first grants, command
# at the last row-pointer beat) on the fixed 10,000 random full masks of each
# size, against the specification's 1,384 cycles for that sample. The model
# exits 1 on a pass over the limit.
MODEL_RANDOM_LOG = $(CHECK_DIR)/model_random.txt
MODEL_STORES_ARGS = --arbiters oldest-first --verdict oldest-first --row-queue-depth 64 \
  --prefetch on --lane-store --lead 0 --store-latency 7 --issue-latency 3

.PHONY: model-random

model-random:
	@mkdir -p $(CHECK_DIR)
	python3 model/wgu_throughput.py --seed 164 --random-masks 10000 --sizes 2 1 --families random \
	  $(MODEL_STORES_ARGS) > $(MODEL_RANDOM_LOG) 2>&1; status=$$?; \
	  tail -8 $(MODEL_RANDOM_LOG); \
	  grep -q -E '^oldest-first arbiter: (PASS|FAIL)$$' $(MODEL_RANDOM_LOG) || { echo "model-random: no verdict in $(MODEL_RANDOM_LOG)"; exit 1; }; \
	  test $$status -eq 0 || { echo "model-random: FAIL, a random mask is over 1,384 cycles"; exit 1; }

# The same design on the fixed samples of Plan section 12.7: 1,000 masks of
# every full-mask family and 10,000 random masks at each size, against 1,376
# and 1,384 cycles. The four runs go side by side, one process each.
MODEL_STORES_DIR = $(CHECK_DIR)/model_stores

.PHONY: model-stores

model-stores:
	@mkdir -p $(MODEL_STORES_DIR)
	@families=$$(python3 -c 'from model.wgu_throughput import FAMILY_CHOICES; \
	  print("\n".join(f for f in FAMILY_CHOICES if f != "random"))'); \
	  test -n "$$families" || { echo "model-stores: the model names no families"; exit 1; }; \
	  pids=""; \
	  for size in 2 1; do \
	    echo "$$families" | tr '\n' '\0' | xargs -0 python3 model/wgu_throughput.py --seed 164 \
	      --other-masks 1000 --sizes $$size $(MODEL_STORES_ARGS) --families \
	      > $(MODEL_STORES_DIR)/families_$$size.txt 2>&1 & pids="$$pids $$!"; \
	    python3 model/wgu_throughput.py --seed 164 --random-masks 10000 --sizes $$size \
	      --families random $(MODEL_STORES_ARGS) > $(MODEL_STORES_DIR)/random_$$size.txt 2>&1 & \
	    pids="$$pids $$!"; \
	  done; \
	  failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	  for file in $(MODEL_STORES_DIR)/families_2.txt $(MODEL_STORES_DIR)/families_1.txt \
	              $(MODEL_STORES_DIR)/random_2.txt $(MODEL_STORES_DIR)/random_1.txt; do \
	    grep -E '^[12] ' $$file; \
	    grep -q -E '^oldest-first arbiter: (PASS|FAIL)$$' $$file || { echo "model-stores: no verdict in $$file"; exit 1; }; \
	  done; \
	  test $$failed -eq 0 || { echo "model-stores: FAIL, a sample is over its limit"; exit 1; }
	@echo "model-stores: every sample within its limit"

# ----------------------------------------------------------------------------
# Short rows with the command at the last row-pointer beat
# ----------------------------------------------------------------------------

# mask_shapes at the sign-off size, with the pass commanded at the last
# row-pointer beat held to 1,400 cycles as every full pass is. The sign-off
# bench holds it there too.
NO_LEAD_DIR      = $(CHECK_DIR)/no_lead
NO_LEAD_LIMIT    = 1400
NO_LEAD_TOP      = $(call top_description,bench.top)
NO_LEAD_FILES    = $(call top_description,files) $(CHECK_MODELS) $(call top_description,bench.files)
NO_LEAD_INCLUDES = $(call top_description,inc bench.inc)
NO_LEAD_DEFINES  = $(call top_description,defines bench.defines)
NO_LEAD_LOG      = $(NO_LEAD_DIR)/mask_shapes.log

.PHONY: bench-no-lead

bench-no-lead:
	@test -f design.json || { echo "bench-no-lead: design.json is missing"; exit 1; }
	@test -n "$(NO_LEAD_TOP)" || { echo "bench-no-lead: design.json names no bench"; exit 1; }
	@rm -rf $(NO_LEAD_DIR)/obj
	@mkdir -p $(NO_LEAD_DIR)
	timeout 1800 $(BENCH_SIZE1_CMD) --top-module $(NO_LEAD_TOP) --Mdir $(NO_LEAD_DIR)/obj -o bench \
	  $(addprefix +incdir+,$(NO_LEAD_INCLUDES)) $(addprefix +define+,$(NO_LEAD_DEFINES)) \
	  $(NO_LEAD_FILES) > $(NO_LEAD_DIR)/build.log 2>&1 || { tail -30 $(NO_LEAD_DIR)/build.log; echo "bench-no-lead: build failed"; exit 1; }
	timeout 600 $(NO_LEAD_DIR)/obj/bench +test=mask_shapes +seed=6 +period_ns=0.714 +short_rows_limit=$(NO_LEAD_LIMIT) \
	  > $(NO_LEAD_LOG) 2>&1 || { tail -30 $(NO_LEAD_LOG); echo "bench-no-lead: the run failed"; exit 1; }
	@grep -E 'NOTE short_rows|ERROR|BENCH' $(NO_LEAD_LOG) || true
	@cycles=$$(sed -n 's/^NOTE short_rows_late_pass_cycles \([0-9]*\)$$/\1/p' $(NO_LEAD_LOG)); \
	test -n "$$cycles" || { echo "bench-no-lead: no PASS_CYCLES figure for the pass without lead in $(NO_LEAD_LOG)"; exit 1; }; \
	test "$$cycles" -le $(NO_LEAD_LIMIT) || { echo "bench-no-lead: FAIL, short rows without lead took PASS_CYCLES $$cycles, over the limit of $(NO_LEAD_LIMIT)"; exit 1; }
	@test "$$(grep -v '^- ' $(NO_LEAD_LOG) | tail -1)" = "BENCH PASS" || { echo "bench-no-lead: no BENCH PASS line"; exit 1; }
	@! grep -q -E 'BENCH FAIL|%Error|^ERROR' $(NO_LEAD_LOG) || { echo "bench-no-lead: errors in $(NO_LEAD_LOG)"; exit 1; }

# ----------------------------------------------------------------------------
# Full pass straight after a clk reset, without a new table load
# ----------------------------------------------------------------------------

# The short-rows mask of mask_shapes, passed once, then passed again straight
# after rst_n on the table loaded before it. The pass after the reset is held
# to 1,400 cycles as every full pass is.
RESET_NO_RELOAD_DIR   = $(CHECK_DIR)/reset_no_reload
RESET_NO_RELOAD_LIMIT = 1400
RESET_NO_RELOAD_LOG   = $(RESET_NO_RELOAD_DIR)/reset_no_reload.log

.PHONY: bench-reset-no-reload

bench-reset-no-reload:
	@test -f design.json || { echo "bench-reset-no-reload: design.json is missing"; exit 1; }
	@test -n "$(NO_LEAD_TOP)" || { echo "bench-reset-no-reload: design.json names no bench"; exit 1; }
	@rm -rf $(RESET_NO_RELOAD_DIR)/obj
	@mkdir -p $(RESET_NO_RELOAD_DIR)
	timeout 1800 $(BENCH_SIZE1_CMD) --top-module $(NO_LEAD_TOP) --Mdir $(RESET_NO_RELOAD_DIR)/obj -o bench \
	  $(addprefix +incdir+,$(NO_LEAD_INCLUDES)) $(addprefix +define+,$(NO_LEAD_DEFINES)) \
	  $(NO_LEAD_FILES) > $(RESET_NO_RELOAD_DIR)/build.log 2>&1 || \
	  { tail -30 $(RESET_NO_RELOAD_DIR)/build.log; echo "bench-reset-no-reload: build failed"; exit 1; }
	timeout 600 $(RESET_NO_RELOAD_DIR)/obj/bench +test=reset_no_reload +seed=6 +period_ns=0.714 \
	  +short_rows_limit=$(RESET_NO_RELOAD_LIMIT) > $(RESET_NO_RELOAD_LOG) 2>&1 || \
	  { tail -30 $(RESET_NO_RELOAD_LOG); echo "bench-reset-no-reload: the run failed"; exit 1; }
	@grep -E 'NOTE reset_no_reload|ERROR|BENCH' $(RESET_NO_RELOAD_LOG) || true
	@cycles=$$(sed -n 's/^NOTE reset_no_reload_pass_cycles \([0-9]*\)$$/\1/p' $(RESET_NO_RELOAD_LOG)); \
	test -n "$$cycles" || { echo "bench-reset-no-reload: no PASS_CYCLES figure for the pass after rst_n in $(RESET_NO_RELOAD_LOG)"; exit 1; }; \
	test "$$cycles" -le $(RESET_NO_RELOAD_LIMIT) || \
	  { echo "bench-reset-no-reload: FAIL, the pass straight after rst_n took PASS_CYCLES $$cycles, over the limit of $(RESET_NO_RELOAD_LIMIT)"; exit 1; }
	@test "$$(grep -v '^- ' $(RESET_NO_RELOAD_LOG) | tail -1)" = "BENCH PASS" || { echo "bench-reset-no-reload: no BENCH PASS line"; exit 1; }
	@! grep -q -E 'BENCH FAIL|%Error|^ERROR' $(RESET_NO_RELOAD_LOG) || { echo "bench-reset-no-reload: errors in $(RESET_NO_RELOAD_LOG)"; exit 1; }

# ----------------------------------------------------------------------------
# Loads behind a full pass and accesses across rst_n, at both sizes
# ----------------------------------------------------------------------------

# loads_hide and reset_access at LANES_PER_TILE 2 and 1, each from one bench
# build per size. A run passes only with BENCH PASS as its last line.
SIZES_DIR         = $(CHECK_DIR)/sizes
SIZES_DEFINES_2   = $(NO_LEAD_DEFINES)
SIZES_DEFINES_1   = $(SIZE1_DEFINES)
RESET_ACCESS_SEED = 13
LOADS_HIDE_SEED   = 14

.PHONY: bench-sizes bench-loads-hide bench-reset-access

bench-sizes:
	@test -f design.json || { echo "bench-sizes: design.json is missing"; exit 1; }
	@test -n "$(NO_LEAD_TOP)" || { echo "bench-sizes: design.json names no bench"; exit 1; }
	@rm -rf $(SIZES_DIR)/size2/obj $(SIZES_DIR)/size1/obj
	@mkdir -p $(SIZES_DIR)/size2 $(SIZES_DIR)/size1
	timeout 1800 $(BENCH_SIZE1_CMD) --top-module $(NO_LEAD_TOP) --Mdir $(SIZES_DIR)/size2/obj -o bench \
	  $(addprefix +incdir+,$(NO_LEAD_INCLUDES)) $(addprefix +define+,$(SIZES_DEFINES_2)) \
	  $(NO_LEAD_FILES) > $(SIZES_DIR)/size2/build.log 2>&1 || \
	  { tail -30 $(SIZES_DIR)/size2/build.log; echo "bench-sizes: build at size 2 failed"; exit 1; }
	timeout 1800 $(BENCH_SIZE1_CMD) --top-module $(NO_LEAD_TOP) --Mdir $(SIZES_DIR)/size1/obj -o bench \
	  $(addprefix +incdir+,$(NO_LEAD_INCLUDES)) $(addprefix +define+,$(SIZES_DEFINES_1)) \
	  $(NO_LEAD_FILES) > $(SIZES_DIR)/size1/build.log 2>&1 || \
	  { tail -30 $(SIZES_DIR)/size1/build.log; echo "bench-sizes: build at size 1 failed"; exit 1; }

bench-loads-hide: bench-sizes
	@failed=""; \
	  for size in 2 1; do \
	    log=$(SIZES_DIR)/size$$size/loads_hide.log; \
	    timeout 600 $(SIZES_DIR)/size$$size/obj/bench +test=loads_hide +seed=$(LOADS_HIDE_SEED) +period_ns=0.714 > $$log 2>&1; \
	    grep -E '^NOTE loads_hide_margin|^ERROR|^FIGURE' $$log | sed "s/^/size $$size  /"; \
	    if grep -q "LANES_PER_TILE $$size," $$log && [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] \
	       && ! grep -q -E 'BENCH FAIL|%Error|^ERROR' $$log; then \
	      echo "pass  loads_hide at size $$size"; \
	    else \
	      echo "FAIL  loads_hide at size $$size, see $$log"; failed="$$failed $$size"; \
	    fi; \
	  done; \
	  test -z "$$failed" || { echo "bench-loads-hide: failed at size$$failed"; exit 1; }

bench-reset-access: bench-sizes
	@failed=""; \
	  for size in 2 1; do \
	    log=$(SIZES_DIR)/size$$size/reset_access.log; \
	    timeout 600 $(SIZES_DIR)/size$$size/obj/bench +test=reset_access +seed=$(RESET_ACCESS_SEED) +period_ns=0.714 > $$log 2>&1; \
	    grep -E '^NOTE reset_access|^ERROR' $$log | sed "s/^/size $$size  /"; \
	    if grep -q "LANES_PER_TILE $$size," $$log && [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] \
	       && ! grep -q -E 'BENCH FAIL|%Error|^ERROR' $$log; then \
	      echo "pass  reset_access at size $$size"; \
	    else \
	      echo "FAIL  reset_access at size $$size, see $$log"; failed="$$failed $$size"; \
	    fi; \
	  done; \
	  test -z "$$failed" || { echo "bench-reset-access: failed at size$$failed"; exit 1; }

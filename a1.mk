# ============================================================================
# a1.mk
# A1 stepping: patched RTL, synthesis and equivalence
# ============================================================================

# build/a1 is laid out as the checkout: rtl/, design.json and designs/ hold
# the A1 copy, and each level builds in build/a1/<level>
A1_DIR     = build/a1
A1_RTL_DIR = $(A1_DIR)/rtl
A1_PATCHES = eco/a1_rounding.patch eco/a1_status.patch eco/a1_tb.patch
A1_TB_DIR  = $(A1_DIR)/tb
A1_DESIGNS = design.json designs/wgu_tile.json designs/wgu_store.json

# Levels whose RTL the patches change
A1_LEVELS = wgu_tile wgu_top

a1_design = $(A1_DIR)/$(if $(filter wgu_top,$(1)),design.json,designs/$(1).json)

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------

# The copy is made afresh in a staging folder each time, and only files whose
# content changed replace those in build/a1, so that a run that reads the
# A1 RTL meanwhile never finds it missing. A hunk that needs an offset or
# fuzz means that rtl/ has moved from the A0 that the patches were written
# against, so it stops the target like a hunk that fails.
A1_STAGING = $(A1_DIR)/staging

# Steps that run side by side each ask for the copy, so they take turns
# through a lock: each then finds build/a1 whole.
.PHONY: a1-rtl a1-rtl-copy
a1-rtl:
	@mkdir -p $(A1_DIR)
	flock $(A1_DIR)/rtl.lock $(MAKE) --no-print-directory a1-rtl-copy

a1-rtl-copy:
	rm -rf $(A1_STAGING)
	mkdir -p $(A1_STAGING)
	cp -r rtl $(A1_STAGING)/rtl
	cp -r tb $(A1_STAGING)/tb
	@for patch in $(A1_PATCHES); do \
	  output=$$(patch -d $(A1_STAGING) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -i $(CURDIR)/$$patch 2>&1); \
	  status=$$?; \
	  echo "$$output" | sed "s|^|$$patch: |"; \
	  test $$status -eq 0 || { echo "a1-rtl: $$patch does not apply"; exit 1; }; \
	  ! echo "$$output" | grep -q -i -E 'offset|fuzz|reversed' || { echo "a1-rtl: $$patch does not apply cleanly"; exit 1; }; \
	done
	python3 scripts/a1_design.py --rtl $(A1_RTL_DIR) --copy $(A1_STAGING)/rtl --tb $(A1_TB_DIR) \
	  --tb-copy $(A1_STAGING)/tb --define WGU_A1 --output $(A1_STAGING) $(A1_DESIGNS)
	rsync -r --checksum --delete $(A1_STAGING)/rtl/ $(A1_RTL_DIR)/
	rsync -r --checksum --delete $(A1_STAGING)/tb/ $(A1_TB_DIR)/
	rsync -r --checksum --delete $(A1_STAGING)/designs/ $(A1_DIR)/designs/
	rsync --checksum $(A1_STAGING)/design.json $(A1_DIR)/design.json

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The A0 synthesis target, run in build/a1/<level> on the A1 description.
# The lists that this make exports from the A0 description are dropped, so
# that the sub-make reads them from the one it is given. The top is timed by
# the partitions' A0 views, as in A0, because its A1 layout keeps the A0
# partition abstracts.
A1_MAKE = env -u RTL_FILES -u VERILOG_INCLUDE_DIRS -u VERILOG_DEFINES $(MAKE) --no-print-directory

.PHONY: a1-synth $(addprefix a1-synth-,$(LEVELS))
a1-synth: $(addprefix a1-synth-,$(A1_LEVELS))

$(addprefix a1-synth-,$(LEVELS)): a1-synth-%: a1-rtl
	$(A1_MAKE) synth LEVEL=$* BUILD_DIR=$(A1_DIR)/$* DESIGN_JSON=$(call a1_design,$*)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# a1-equiv-synth proves the A1 synthesis of LEVEL equal to the A1 RTL, and
# a1-equiv-layout the patched layout (A1_LAYOUT, a database or a netlist).
# Both take their hints from the A1 synthesis, because the search found no
# relation between the registers with the A0 stages (run 146).
A1_LAYOUT_wgu_tile = $(A1_DIR)/wgu_tile/a1_rounding.odb
A1_LAYOUT_wgu_top  = $(A1_DIR)/wgu_top/a1_status.odb
A1_LAYOUT          = $(A1_LAYOUT_$(LEVEL))

A1_EQUIV_ROOT    = $(realpath build)/a1/equiv
A1_EQUIV_TARGETS = a1-equiv-synth a1-equiv-layout

$(A1_EQUIV_TARGETS): BUILD_DIR            = $(A1_DIR)/$(LEVEL)
$(A1_EQUIV_TARGETS): DESIGN_JSON          = $(call a1_design,$(LEVEL))
$(A1_EQUIV_TARGETS): RTL_FILES            = $(call design_list,files)
$(A1_EQUIV_TARGETS): VERILOG_INCLUDE_DIRS = $(call design_list,inc)
$(A1_EQUIV_TARGETS): VERILOG_DEFINES      = $(call design_list,defines)

a1-equiv-synth:  EQUIV_DIR  = $(A1_EQUIV_ROOT)/$(LEVEL)-synth
a1-equiv-synth:  A1_NETLIST = $(BUILD_DIR)/synth.v
a1-equiv-layout: EQUIV_DIR  = $(A1_EQUIV_ROOT)/$(LEVEL)-layout
a1-equiv-layout: A1_NETLIST = $(A1_LAYOUT)

# A database is written to a netlist without taps and fillers, and a
# netlist is read as it is
define a1_equiv_recipe
@test -n "$(A1_EQUIV_ROOT)" || { echo "a1-equiv: no build folder"; exit 1; }
@test -n "$(RTL_FILES)" || { echo "a1-equiv: $(DESIGN_JSON) lists no RTL"; exit 1; }
@test -f "$(A1_NETLIST)" || { echo "a1-equiv: $(A1_NETLIST) is missing"; exit 1; }
@rm -rf $(EQUIV_DIR)
@mkdir -p $(EQUIV_INPUTS)
@echo "a1-equiv: $(LEVEL) netlist from $(A1_NETLIST), reference from $(DESIGN_JSON)"
@if [ "$(suffix $(A1_NETLIST))" = .odb ]; then \
  INPUT_DB=$(A1_NETLIST) OUTPUT_NETLIST=$(EQUIV_INPUTS)/layout.v \
    $(PNR_CMD) -log $(EQUIV_DIR)/write_netlist.log flow/write_netlist.tcl > /dev/null || \
    { tail -20 $(EQUIV_DIR)/write_netlist.log; echo "a1-equiv: the netlist was not written"; exit 1; }; \
else \
  cp $(A1_NETLIST) $(EQUIV_INPUTS)/layout.v; \
fi
@$(EQUIV_NETLIST_CMD) $(EQUIV_INPUTS)/layout.v $(EQUIV_INPUTS)/netlist.v
@$(EQUIV_REF_CMD) > $(EQUIV_DIR)/reference.log 2>&1 || \
  { tail -20 $(EQUIV_DIR)/reference.log; echo "a1-equiv: the reference was not written"; exit 1; }
@$(EQUIV_HINTS_CMD)
@$(EQUIV_JOB_CMD)
@start=$$(date +%s); \
  $(EQUIV_CHECK_CMD) > $(EQUIV_LOG) 2>&1; status=$$?; \
  echo "a1-equiv: $(LEVEL) exit $$status after $$(( $$(date +%s) - start )) s, log $(EQUIV_LOG)"; \
  test $$status -eq 0 || { tail -30 $(EQUIV_LOG); echo "a1-equiv: $(LEVEL) is not proved"; exit 1; }
endef

.PHONY: a1-equiv $(A1_EQUIV_TARGETS)

a1-equiv-synth: a1-synth-$(LEVEL)
	$(a1_equiv_recipe)

a1-equiv-layout: a1-synth-$(LEVEL)
	$(a1_equiv_recipe)

# Both proofs of LEVEL, the layout's after the synthesis
a1-equiv: a1-equiv-synth a1-equiv-layout

# ----------------------------------------------------------------------------
# Metal-only layouts
# ----------------------------------------------------------------------------

# Each change runs on a copy of the level's routed A0 database and writes
# the patched database, DEF, netlist and SPEF beside it. The top keeps the
# partitions' A0 abstracts and timing views, and its GDS takes the patched
# tile's. The store has no change.
A1_ECO_wgu_tile = a1_rounding
A1_ECO_wgu_top  = a1_status
A1_ECO          = $(A1_ECO_$(LEVEL))
A1_LAYOUT_DIR   = $(A1_DIR)/$(LEVEL)

A1_GDS_FILES = $(subst $(PARTITION_VIEW_DIR)/wgu_tile/6_final.gds,$(A1_DIR)/wgu_tile/a1_rounding.gds,$(CELL_GDS_FILES))
A1_VIEWS     = $(if $(filter wgu_top,$(LEVEL)),,$(foreach corner,ss tt ff,$(A1_LAYOUT_DIR)/$(LEVEL)_$(corner).lib))

.PHONY: a1-layout a1-layout-all

a1-layout:
	@test -n "$(A1_ECO)" || { echo "a1-layout: $(LEVEL) has no A1 change"; exit 1; }
	@test -f $(BUILD_DIR)/6_final.odb || { echo "a1-layout: $(BUILD_DIR)/6_final.odb is missing"; exit 1; }
	@mkdir -p $(A1_LAYOUT_DIR)/logs
	cp $(BUILD_DIR)/6_final.odb $(A1_LAYOUT_DIR)/a0_final.odb
	cp $(BUILD_DIR)/scan_chains.txt $(A1_LAYOUT_DIR)/scan_chains.txt
	BUILD_DIR=$(A1_LAYOUT_DIR) INPUT_DB=$(A1_LAYOUT_DIR)/a0_final.odb OUTPUT_DB=$(A1_LAYOUT_DIR)/$(A1_ECO).odb \
	  $(PNR_CMD) -log $(A1_LAYOUT_DIR)/logs/$(A1_ECO).log flow/$(A1_ECO).tcl > /dev/null || \
	  { tail -20 $(A1_LAYOUT_DIR)/logs/$(A1_ECO).log; echo "a1-layout: flow/$(A1_ECO).tcl failed"; exit 1; }
	$(foreach corner,ss tt ff,$(if $(A1_VIEWS),BUILD_DIR=$(A1_LAYOUT_DIR) VIEW_CORNER=$(corner) INPUT_DB=$(A1_LAYOUT_DIR)/$(A1_ECO).odb \
	  $(PNR_CMD) -log $(A1_LAYOUT_DIR)/logs/view_$(corner).log flow/views.tcl > /dev/null &&) ) true
	$(KLAYOUT_PYTHON) flow/gds_merge.py --def $(A1_LAYOUT_DIR)/$(A1_ECO).def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(CELL_LEF_FILES) \
	  --gds $(A1_GDS_FILES) --allow-empty 'fakeram_.*' --output $(A1_LAYOUT_DIR)/$(A1_ECO).gds

# The tile first, since the top's GDS takes its patched layout
a1-layout-all:
	$(MAKE) --no-print-directory a1-layout LEVEL=wgu_tile
	$(MAKE) --no-print-directory a1-layout LEVEL=wgu_top

# Both changes are laid out again when the content of an A0 layout that they
# start from, or of what they are made with, has changed
A1_LAYOUT_INPUTS = $(foreach level,$(LEVELS),build/$(level)/6_final.odb build/$(level)/6_final.gds) \
                   $(foreach level,$(A1_LEVELS),flow/$(A1_ECO_$(level)).tcl flow/settings/$(level).tcl \
                     constraints/$(level).func.sdc constraints/$(level).shift.sdc) \
                   flow/views.tcl flow/gds_merge.py tools/tools.mk a1.mk

.PHONY: a1-current
a1-current: $(A1_DIR)/stamps/a1_layout_done

$(A1_DIR)/stamps/a1_layout: $(A1_LAYOUT_INPUTS) FORCE
	$(call content_stamp,a1,$(filter-out FORCE,$^))

$(A1_DIR)/stamps/a1_layout_done: $(A1_DIR)/stamps/a1_layout
	$(MAKE) --no-print-directory a1-layout-all
	touch $@

# ----------------------------------------------------------------------------
# Four-state reset run of the A1 RTL
# ----------------------------------------------------------------------------

.PHONY: a1-xcheck
a1-xcheck: a1-rtl
	$(MAKE) --no-print-directory xcheck TOP_DESCRIPTION=$(A1_DIR)/design.json CHECK_DIR=$(A1_DIR)/xcheck

# ----------------------------------------------------------------------------
# Mask comparison
# ----------------------------------------------------------------------------

# The A1 GDS of a level against its A0 GDS: every layer below V1 must match
.PHONY: a1-masks
a1-masks:
	@test -n "$(A1_ECO)" || { echo "a1-masks: $(LEVEL) has no A1 change"; exit 1; }
	$(KLAYOUT_PYTHON) scripts/compare_masks.py $(BUILD_DIR)/6_final.gds $(A1_LAYOUT_DIR)/$(A1_ECO).gds

# ----------------------------------------------------------------------------
# Flat timing and scan of the A1 hierarchy
# ----------------------------------------------------------------------------

# The A1 top with the A1 tile and the A0 store, at SS and FF in both modes
A1_FLAT_ARGS = FLAT_DIR=$(A1_DIR)/checks/flat FLAT_TOP_STAGE=final \
               FLAT_PARTITIONS="$(A1_DIR)/wgu_tile:a1_rounding build/wgu_store" \
               FLAT_TOP_FILES="$(A1_DIR)/wgu_top/a1_status.v $(A1_DIR)/wgu_top/a1_status.spef"

.PHONY: a1-flat-timing
a1-flat-timing:
	@failed=""; \
	  for corner in $(FLAT_CORNERS); do \
	    $(MAKE) --no-print-directory flat-timing-corner FLAT_CORNER=$$corner $(A1_FLAT_ARGS) || failed="$$failed $$corner"; \
	  done; \
	  test -z "$$failed" || { echo "a1-flat-timing: failed at$$failed"; exit 1; }

# The shift test reads every level's layout and chain description from one
# folder, so the A1 top, the A1 tile and the A0 store are linked there
A1_SCAN_SOURCE = $(A1_DIR)/scan
A1_SCAN_LAYOUT_wgu_tile  = $(A1_DIR)/wgu_tile/a1_rounding.odb $(A1_DIR)/wgu_tile/scan_chains.txt
A1_SCAN_LAYOUT_wgu_store = build/wgu_store/6_final.odb build/wgu_store/scan_chains.txt
A1_SCAN_LAYOUT_wgu_top   = $(A1_DIR)/wgu_top/a1_status.odb $(A1_DIR)/wgu_top/scan_chains.txt

.PHONY: a1-scan-check
a1-scan-check:
	@for level in $(LEVELS); do \
	  mkdir -p $(A1_SCAN_SOURCE)/$$level; \
	  set -- $(foreach level,$(LEVELS),$(level) $(A1_SCAN_LAYOUT_$(level))); \
	  while [ $$# -gt 0 ]; do \
	    if [ $$1 = $$level ]; then \
	      ln -sfn $(CURDIR)/$$2 $(A1_SCAN_SOURCE)/$$level/final.odb; \
	      ln -sfn $(CURDIR)/$$3 $(A1_SCAN_SOURCE)/$$level/scan_chains.txt; \
	    fi; \
	    shift 3; \
	  done; \
	done
	$(MAKE) --no-print-directory scan-check LEVEL=$(LEVEL) SCAN_SOURCE_DIR=$(A1_SCAN_SOURCE) SCAN_STAGE=final \
	  SCAN_DIR=$(A1_DIR)/scan/check

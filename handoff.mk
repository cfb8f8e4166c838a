# ============================================================================
# handoff.mk
# Hand-off views of both revisions at every level
# ============================================================================

# build/handoff/<revision>/<level> holds the GDS, LEF, Liberty at each corner,
# netlist, parasitics at each corner and constraints of each mode, with a
# list of sums. Nothing of it is committed.
HANDOFF_ROOT      = build/handoff
HANDOFF_REVISIONS = a0 a1
HANDOFF_CORNERS   = ss tt ff
HANDOFF_MODES     = func shift

# Layout stem of a revision and level: the A1 store is the A0 store
handoff_stem_a0 = build/$(1)/6_final
handoff_stem_a1 = $(if $(A1_ECO_$(1)),$(A1_DIR)/$(1)/$(A1_ECO_$(1)),build/$(1)/6_final)

# Timing views of a partition, written one corner to a session by the flow
handoff_views_a0 = build/$(1)/$(1)
handoff_views_a1 = $(if $(A1_ECO_$(1)),$(A1_DIR)/$(1)/$(1),build/$(1)/$(1))

handoff_session = env DESIGN_NAME=$(2) SETTINGS=flow/settings/$(2).tcl \
  SDC_FUNC=constraints/$(2).func.sdc SDC_SHIFT=constraints/$(2).shift.sdc \
  HANDOFF_DB=$(call handoff_stem_$(1),$(2)).odb HANDOFF_SPEF=$(call handoff_stem_$(1),$(2)).spef \
  HANDOFF_DIR=$(HANDOFF_ROOT)/$(1)/$(2)

# ----------------------------------------------------------------------------
# Layouts of both revisions
# ----------------------------------------------------------------------------

# Both revisions are brought to their final layouts by content
.PHONY: handoff-layouts
handoff-layouts:
	@for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory final views LEVEL=$$level || exit 1; \
	done
	@$(MAKE) --no-print-directory a1-current

# ----------------------------------------------------------------------------
# Views of one revision and level
# ----------------------------------------------------------------------------

# $(1): revision, $(2): level
define handoff_level
.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2):
	@rm -rf $(HANDOFF_ROOT)/$(1)/$(2)
	@mkdir -p $(HANDOFF_ROOT)/$(1)/$(2)/logs
	cp $(call handoff_stem_$(1),$(2)).gds $(HANDOFF_ROOT)/$(1)/$(2)/$(2).gds
	cp $(call handoff_stem_$(1),$(2)).v $(HANDOFF_ROOT)/$(1)/$(2)/$(2).v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_stem_$(1),$(2)).spef $(HANDOFF_ROOT)/$(1)/$(2)/$(2)_$(corner).spef &&) true
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_session,$(1),$(2)) HANDOFF_STEP=sdc HANDOFF_MODE=$(mode) VIEW_CORNER=ss \
	  $(PNR_CMD) -log $(HANDOFF_ROOT)/$(1)/$(2)/logs/sdc_$(mode).log flow/handoff.tcl > /dev/null &&) true
	$(foreach corner,$(HANDOFF_CORNERS),$(if $(filter wgu_top,$(2)), \
	  $(call handoff_session,$(1),$(2)) HANDOFF_STEP=view VIEW_CORNER=$(corner) \
	    HANDOFF_PARTITION_LIBS="$(foreach block,wgu_tile wgu_store,$(call handoff_views_$(1),$(block))_$(corner).lib)" \
	    $(PNR_CMD) -log $(HANDOFF_ROOT)/$(1)/$(2)/logs/view_$(corner).log flow/handoff.tcl > /dev/null, \
	  cp $(call handoff_views_$(1),$(2))_$(corner).lib $(HANDOFF_ROOT)/$(1)/$(2)/$(2)_$(corner).lib) &&) true
	python3 scripts/check_handoff.py $(HANDOFF_ROOT)/$(1)/$(2) --level $(2) \
	  --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES)
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(revision),$(level)))))

# ----------------------------------------------------------------------------
# Every revision and level
# ----------------------------------------------------------------------------

.PHONY: handoff
handoff: handoff-layouts
	@for revision in $(HANDOFF_REVISIONS); do \
	  for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory handoff-$$revision-$$level || exit 1; \
	  done; \
	done
	@echo "handoff: views of $(HANDOFF_REVISIONS) in $(HANDOFF_ROOT)"

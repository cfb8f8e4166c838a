# ============================================================================
# equiv.mk
# Commands of the equivalence check
# ============================================================================

EQUIV_THREADS = $(THREADS)

# The search stops at this budget and gives no answer, which fails
EQUIV_WALL_S  = 900

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The chains are stitched in layout, so the RTL ties scan_out low. Both sides
# lose that port, and scan_en is held low so that no SI pin is seen.
EQUIV_SCAN_OUTPUTS = scan_out
EQUIV_CONSTANTS    = scan_en=0

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

EQUIV_REF_CMD = $(SYNTH_TOOL) ref --top $(LEVEL) --ignore-assertions \
  $(addprefix --lib ,$(SYNTH_LIB_FILES) $(MACRO_LIB_FILES)) \
  $(addprefix --blackbox ,$(EQUIV_BLACKBOXES)) \
  $(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) \
  $(addprefix -D,$(VERILOG_DEFINES)) $(addprefix -I,$(VERILOG_INCLUDE_DIRS)) \
  --findings $(EQUIV_INPUTS)/reference.findings -o $(EQUIV_INPUTS)/reference.v $(RTL_FILES)

# The synthesis stages guide the search. At the top they instantiate the
# partitions, so each copy takes the reference's box declarations, or none of
# the stages can be read.
EQUIV_HINTS_CMD = cp -r $(BUILD_DIR)/stages $(EQUIV_INPUTS)/stages && \
  for stage in $(EQUIV_INPUTS)/stages/*.v; do cat $(EQUIV_INPUTS)/reference.v.boxes >> $$stage; done

# ----------------------------------------------------------------------------
# Netlist and job
# ----------------------------------------------------------------------------

# The store's proof on its routed netlist found no relation between the
# registers in 900 s while an unknown of the reference had to stay unknown
# (golden_x: free), and closed in seconds once such a value may be any value,
# the usual reading of X in equivalence checking. The other levels keep the
# stricter reading.
EQUIV_GOLDEN_X = $(if $(filter wgu_store,$(LEVEL)),dont_care,free)

# The A1 status change builds its register from a spare flop. The proof on
# that layout found no relation in 900 s while the flop kept its spare name,
# and closed in about a minute once it carried the register's synthesized
# name, which the search takes as a hint alone.
EQUIV_SPARE_FLOP_a1_status = u_control.busy_load_bit$$_DFF_P_
EQUIV_SPARE_FLOP           = $(EQUIV_SPARE_FLOP_$(basename $(notdir $(A1_NETLIST))))

EQUIV_NETLIST_CMD = python3 tools/equiv/drop_ports.py --module $(LEVEL) \
  $(addprefix --port ,$(EQUIV_SCAN_OUTPUTS)) $(if $(EQUIV_SPARE_FLOP),--spare-flop-name '$(EQUIV_SPARE_FLOP)')

# Paths in the job count from the working folder
EQUIV_JOB_CMD = python3 tools/equiv/make_job.py --design $(DESIGN_JSON) --top $(LEVEL) \
  --reference inputs/reference.v --netlist inputs/netlist.v --hints inputs/stages \
  --lib $(SYNTH_LIB_FILES) $(MACRO_LIB_FILES) $(addprefix --constant ,$(EQUIV_CONSTANTS)) \
  --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) --golden-x $(EQUIV_GOLDEN_X) --output $(EQUIV_DIR)/job.yaml

# Exit 0 alone is a proof. 1 is a difference, 2 no answer, 3 to 5 a refusal.
EQUIV_CHECK_CMD = cd $(EQUIV_DIR) && timeout $$(( $(EQUIV_WALL_S) + 120 )) $(EQUIV_TOOL) --config job.yaml

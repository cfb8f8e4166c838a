# ============================================================================
# mutant_proofs.mk
# Equivalence proofs of surviving mutants
# ============================================================================

ifndef EQUIV_TOOL
include tools/tools.mk
endif

FLOW_HOME ?= /opt/orfs/flow

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The checker takes no path through a symbolic link and no input in its own
# folder, so every proof runs in the real build folder with its inputs below
MUTANT_PROOF_DIR     = $(realpath build)/mutproof
MUTANT_PROOF_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The RTL instantiates the clock-gate cell alone, and the macros are boxes
# unless a proof takes their behavioural models
MUTANT_PROOF_LIBS       = $(MUTANT_PROOF_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
MUTANT_PROOF_MACRO_LIBS = $(MUTANT_PROOF_LIB_DIR)/fakeram_256x64.lib $(MUTANT_PROOF_LIB_DIR)/fakeram_256x128.lib

# An undecided proof fails at this budget
MUTANT_PROOF_WALL_S  = 900
MUTANT_PROOF_THREADS = $(THREADS)

MUTANT_PROOFS = $(shell python3 tools/equiv/mutant_proof.py --list)

MUTANT_PROOF_CMD = python3 tools/equiv/mutant_proof.py --build $(MUTANT_PROOF_DIR) \
  --synth-tool $(SYNTH_TOOL) --equiv-tool $(EQUIV_TOOL) \
  --lib $(MUTANT_PROOF_LIBS) --macro-lib $(MUTANT_PROOF_MACRO_LIBS) \
  --threads $(MUTANT_PROOF_THREADS) --wall $(MUTANT_PROOF_WALL_S)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Every proof runs, and the target fails at the end if one ended otherwise
# than its table expects
.PHONY: mutant-proofs
mutant-proofs:
	@test -n "$(realpath build)" || { echo "mutant-proofs: no build folder"; exit 1; }
	@test -n "$(MUTANT_PROOFS)" || { echo "mutant-proofs: no proof listed"; exit 1; }
	@failed=""; \
	  for proof in $(MUTANT_PROOFS); do $(MUTANT_PROOF_CMD) $$proof || failed="$$failed $$proof"; done; \
	  test -z "$$failed" || { echo "mutant-proofs: not as expected:$$failed"; exit 1; }

# One proof by its name, such as mutant-proof-tile_4
mutant-proof-%:
	@test -n "$(realpath build)" || { echo "mutant-proofs: no build folder"; exit 1; }
	@$(MUTANT_PROOF_CMD) $*

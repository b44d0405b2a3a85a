# ----------------------------------------------------------------------------
# formal.mk  Formal proofs of the surviving mutants
# ----------------------------------------------------------------------------

MUTANT_PROOF_DIR ?= build/mutant-proofs

.PHONY: mutant-proofs

# Each proof stops at 20 minutes (PROOF_TIMEOUT, in seconds)
mutant-proofs:
	tests/formal/run_proofs.sh $(MUTANT_PROOF_DIR)

# ----------------------------------------------------------------------------
# formal.mk  Formal proofs of the surviving mutants
# ----------------------------------------------------------------------------

MUTANT_PROOF_DIR     ?= build/mutant-proofs
ECO_MUTANT_PROOF_DIR ?= build/eco/mutant-proofs

.PHONY: mutant-proofs mutant-05-proofs eco-mutant-proofs

# Each proof stops at 20 minutes (PROOF_TIMEOUT, in seconds)
mutant-proofs:
	tests/formal/run_proofs.sh $(MUTANT_PROOF_DIR)

# Survivor 5 in parts: the divider, its reads outside reset, the values that
# a reset loads, and the store reads that this last part relies on
mutant-05-proofs:
	MUTANTS="05_divider 05_usage 05_reset 05_store" tests/formal/run_proofs.sh $(MUTANT_PROOF_DIR)

# Survivor 23 of the release 1.1 draw, on the patched copy of the RTL: the
# miter of the two solvers, and the loads of the unmutated one
eco-mutant-proofs: $(ECO_SRC)/tree.sha256
	MUTANTS="23 23_usage" ECO_RTL_DIR=$(ECO_SRC)/rtl tests/formal/run_proofs.sh $(ECO_MUTANT_PROOF_DIR)

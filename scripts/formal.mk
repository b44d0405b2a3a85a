# ----------------------------------------------------------------------------
# formal.mk  Formal proofs of mutants and of the ram128 line buffer
# ----------------------------------------------------------------------------

MUTANT_PROOF_DIR     ?= build/mutant-proofs
ECO_MUTANT_PROOF_DIR ?= build/eco/mutant-proofs
RAM128_PROOF_DIR     ?= build/ram128/proof
RAM128_RTL_DIR       ?= build/ram128/src/rtl

# The ram128 tree is made only for the default folder; another folder is
# taken as it stands
RAM128_PROOF_DEPS    := $(if $(filter $(RAM128_SRC)/rtl,$(RAM128_RTL_DIR)), \
                          $(RAM128_SRC)/tree.sha256,$(wildcard $(RAM128_RTL_DIR)/*.sv))

.PHONY: mutant-proofs mutant-05-proofs eco-mutant-proofs ram128-proof ram128-proof-mutant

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

# Line buffer of release 1.4 against that of release 1.1, from one input
# stage: a bounded run with the SRAMs as arrays, then the unbounded proof
ram128-proof: $(RAM128_PROOF_DEPS)
	RAM128_RTL_DIR=$(RAM128_RTL_DIR) tests/formal/run_r128_proof.sh $(RAM128_PROOF_DIR)

# Passes only if the check finds the one-bit change of r128_mutant.patch
ram128-proof-mutant: $(RAM128_PROOF_DEPS)
	JOBS=mutant RAM128_RTL_DIR=$(RAM128_RTL_DIR) tests/formal/run_r128_proof.sh $(RAM128_PROOF_DIR)

# ----------------------------------------------------------------------------
# fix_bench.mk  Benches of the mended RTL, on the RTL before it and a mutant
# ----------------------------------------------------------------------------

.PHONY: fix-bench fix-bench-unmended fix-overflow-mutant fast-bench fast-bench-unmended \
        ram128-bench ram128-bench-unmended

# The project's bench of release 1.8 on its copy, with the transfer checker
# that sign-off's bench cannot hold
fix-bench: fix-src
	$(MAKE) --no-print-directory -C $(FIX_SRC) sim-verilator

# ============================================================================
# Bench on release 1.7's RTL
# ============================================================================

# A copy with release 1.8's bench and constraints but release 1.7's RTL. The
# target passes only when the bench builds, fails, and names each of the
# three faults: the clear of swath B in clear_chain, hresp in the fabric
# reset in ahb, and a transfer register that changes in a reset.
FIX_UNMENDED_DIR := build/fix-unmended
FIX_UNMENDED_LOG := $(FIX_UNMENDED_DIR)/src/build/sim/verilator

fix-bench-unmended:
	rm -f $(FIX_UNMENDED_DIR)/src/tree.sha256
	$(MAKE) --no-print-directory fix-src FIX_DIR=$(FIX_UNMENDED_DIR) FIX_RTL_PATCH=
	! $(MAKE) --no-print-directory -C $(FIX_UNMENDED_DIR)/src sim-verilator > $(FIX_UNMENDED_DIR)/bench.log 2>&1 \
	  || { echo "fix-bench-unmended: the bench passed release 1.7's RTL"; exit 1; }
	@test -x $(FIX_UNMENDED_LOG)/eqf_tb || { tail -20 $(FIX_UNMENDED_DIR)/bench.log; exit 1; }
	@cd $(FIX_UNMENDED_LOG) && grep -H 'BENCH FAIL' run.*.log | sed 's/^run\.test_\(.*\)\.log:/\1: /'; true
	@$(call unmended_faults,fix-bench-unmended,$(FIX_UNMENDED_LOG))
	@echo "fix-bench-unmended: the bench failed on all three faults of release 1.7, as it must"

# The three faults in the logs of a bench run on unmended RTL: the clear of
# swath B in clear_chain, hresp in the fabric reset in ahb, and a transfer
# register that changes in a reset of either domain
define unmended_faults
grep -q 'BENCH FAIL test=clear_chain .*coef_data for count' $(2)/run.test_clear_chain.log \
  || { echo "$(1): clear_chain did not fail on the coefficients of the second swath"; exit 1; }; \
grep -q 'BENCH FAIL test=ahb .*hreadyout 1 and hresp 1 after hclk edge 1 of the reset' $(2)/run.test_ahb.log \
  || { echo "$(1): ahb did not fail on hresp in the reset"; exit 1; }; \
for run in reset_core reset_fabric; do \
  grep -q 'BENCH FAIL .*transfer changed from .* without a transfer start' $(2)/run.test_$$run.log \
  || { echo "$(1): the transfer checker did not fire in $$run"; exit 1; }; \
done
endef

# ============================================================================
# Benches of releases 1.3 and 1.4
# ============================================================================

# The project's bench of each release on its copy, with the transfer checker
FAST_BENCH_MAKE   = $(MAKE) --no-print-directory -C $(1) sim-verilator
RAM128_BENCH_MAKE = $(MAKE) --no-print-directory -C $(1) sim-verilator SRAM_MODEL=$(RAM128_SRAM_MODEL)

fast-bench: fast-src
	$(call FAST_BENCH_MAKE,$(FAST_SRC))

ram128-bench: ram128-src
	$(call RAM128_BENCH_MAKE,$(RAM128_SRC))

# A copy of each release with its mended bench and constraints but without
# release 1.8's RTL mends. The target passes only when the bench builds,
# fails, and names each of the three faults.
FAST_UNMENDED_DIR   := build/fast-unmended
RAM128_UNMENDED_DIR := build/ram128-unmended

fast-bench-unmended:
	rm -f $(FAST_UNMENDED_DIR)/src/tree.sha256
	$(MAKE) --no-print-directory fast-src FAST_DIR=$(FAST_UNMENDED_DIR) GRADE_RTL_PATCH=
	$(call bench_unmended,fast-bench-unmended,$(FAST_UNMENDED_DIR),$(call FAST_BENCH_MAKE,$(FAST_UNMENDED_DIR)/src),1.3)

ram128-bench-unmended:
	rm -f $(RAM128_UNMENDED_DIR)/src/tree.sha256
	$(MAKE) --no-print-directory ram128-src RAM128_DIR=$(RAM128_UNMENDED_DIR) GRADE_RTL_PATCH=
	$(call bench_unmended,ram128-bench-unmended,$(RAM128_UNMENDED_DIR),$(call RAM128_BENCH_MAKE,$(RAM128_UNMENDED_DIR)/src),1.4)

# Target, copy folder, bench command and release
define bench_unmended
! $(3) > $(2)/bench.log 2>&1 || { echo "$(1): the bench passed release $(4)'s RTL without the mends"; exit 1; }
@test -x $(2)/src/build/sim/verilator/eqf_tb || { tail -20 $(2)/bench.log; exit 1; }
@cd $(2)/src/build/sim/verilator && grep -H 'BENCH FAIL' run.*.log | sed 's/^run\.test_\(.*\)\.log:/\1: /'; true
@$(call unmended_faults,$(1),$(2)/src/build/sim/verilator)
@echo "$(1): the bench failed on all three faults of release $(4) without the mends, as it must"
endef

# ============================================================================
# Overflow run on a mutant of the clear takeover
# ============================================================================

# A copy of release 1.8 in which the swath in progress takes over a returned
# clear only when it started with ENABLE 0. The target passes only when the
# overflow run fails both takeover cases on the coefficients of count 2, the
# first swath folded after the dropped clearing swath.
FIX_MUTANT_DIR   := build/fix-mutant
FIX_MUTANT_PATCH := eco/tests/clear_takeover_mutant.patch
FIX_MUTANT_CASES := overflow_takeover overflow_disabled

fix-overflow-mutant:
	rm -f $(FIX_MUTANT_DIR)/src/tree.sha256
	$(MAKE) --no-print-directory fix-src FIX_DIR=$(FIX_MUTANT_DIR) FIX_RTL_PATCH="$(FIX_RTL_PATCH) $(FIX_MUTANT_PATCH)"
	@for name in $(FIX_MUTANT_CASES); do \
	  log=$(FIX_MUTANT_DIR)/overflow.$$name.log; \
	  if $(MAKE) --no-print-directory -C $(FIX_MUTANT_DIR)/src overflow-sim OVERFLOW_ARGS=+test=$$name > $$log 2>&1; then \
	    echo "fix-overflow-mutant: $$name passed the mutant"; exit 1; \
	  fi; \
	  grep -m 1 'BENCH FAIL' $$log; \
	  grep -q "BENCH FAIL test=$$name .*coef_data for count 2 " $$log \
	    || { tail -20 $$log; echo "fix-overflow-mutant: $$name did not fail on the coefficients of count 2"; exit 1; }; \
	done
	@echo "fix-overflow-mutant: the overflow run failed the mutant in both takeover cases, as it must"

# ----------------------------------------------------------------------------
# fix_bench.mk  Release 1.8 bench on release 1.7's RTL
# ----------------------------------------------------------------------------

.PHONY: fix-bench fix-bench-unmended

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
	@grep -q 'BENCH FAIL test=clear_chain .*coef_data for count' $(FIX_UNMENDED_LOG)/run.test_clear_chain.log \
	  || { echo "fix-bench-unmended: clear_chain did not fail on the coefficients of the second swath"; exit 1; }
	@grep -q 'BENCH FAIL test=ahb .*hreadyout 1 and hresp 1 after hclk edge 1 of the reset' $(FIX_UNMENDED_LOG)/run.test_ahb.log \
	  || { echo "fix-bench-unmended: ahb did not fail on hresp in the reset"; exit 1; }
	@for run in reset_core reset_fabric; do \
	  grep -q 'BENCH FAIL .*transfer changed from .* without a transfer start' $(FIX_UNMENDED_LOG)/run.test_$$run.log \
	  || { echo "fix-bench-unmended: the transfer checker did not fire in $$run"; exit 1; }; \
	done
	@echo "fix-bench-unmended: the bench failed on all three faults of release 1.7, as it must"

# ----------------------------------------------------------------------------
# ci.mk  Integration rules for releases 1.3 and 1.4
# ----------------------------------------------------------------------------

.PHONY: fast-equiv-placed ram128-equiv-placed

# ============================================================================
# Equivalence of the placed netlist
# ============================================================================

# The placed netlist of 1.3 against the patched copy's RTL, with the copy's
# own synthesis as the hints. A copy whose last synthesis did not take the
# 833 ps constraints fails first, because its layout would then rest on a
# 941 ps netlist.
fast-equiv-placed: fast-synth
	@grep -q ' SDC=$(FAST_SDC)$$' $(FAST_SRC)/build/synth/settings.txt \
	  || { echo "fast-equiv-placed: synthesis in $(FAST_SRC) is not set to $(FAST_SDC)"; exit 1; }
	$(FAST_MAKE) equiv-placed EQUIV_DIR=../eqcheck

# The placed netlist of 1.4 against the patched copy's RTL, with the SRAMs
# compared at their pins
ram128-equiv-placed: ram128-synth
	$(RAM128_MAKE) equiv-placed EQUIV_DIR=../eqcheck

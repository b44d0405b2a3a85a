# ----------------------------------------------------------------------------
# synth_repeat.mk  Patched copy synthesized twice and compared
# ----------------------------------------------------------------------------

SYNTH_REPEAT_DIR ?= build/synth_repeat
SYNTH_REPEAT_SRC ?= $(METAL_SRC)
SYNTH_REPEAT_REF ?= $(METAL_SYNTH)
SYNTH_REPEAT_A   := $(SYNTH_REPEAT_DIR)/a/build/synth/eqf.v
SYNTH_REPEAT_B   := $(SYNTH_REPEAT_DIR)/b/build/synth/eqf.v

.PHONY: synth-repeat synth-repeat-bad

# $(1) reference netlist, $(2) netlists that must equal it byte for byte
synth_repeat_compare = sha256sum $(1) $(2) && \
	for netlist in $(2); do \
	  cmp -s $(1) $$netlist || { echo "synth-repeat: $$netlist differs from $(1)"; exit 1; }; \
	done && echo "synth-repeat: $(2) equal $(1) byte for byte"

# ============================================================================
# Two syntheses from clean copies
# ============================================================================

# The copy and its netlist are taken as they stand, since remaking the copy
# would also remove the netlist that the layout read. The runs go one after
# the other, because the synthesis script takes four threads of its own.
synth-repeat:
	@test -s $(SYNTH_REPEAT_REF) || { echo "synth-repeat: $(SYNTH_REPEAT_REF) is missing"; exit 1; }
	@mkdir -p $(SYNTH_REPEAT_DIR)
	@for run in a b; do \
	  rm -rf $(SYNTH_REPEAT_DIR)/$$run; \
	  rsync -a --exclude /build/ $(SYNTH_REPEAT_SRC)/ $(SYNTH_REPEAT_DIR)/$$run/ || exit 1; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory -C $(SYNTH_REPEAT_DIR)/$$run synth > $(SYNTH_REPEAT_DIR)/$$run.log 2>&1 \
	    || { tail -20 $(SYNTH_REPEAT_DIR)/$$run.log; exit 1; }; \
	  echo "synth-repeat: run $$run took $$(( $$(date +%s) - start )) s"; \
	done
	@$(call synth_repeat_compare,$(SYNTH_REPEAT_A),$(SYNTH_REPEAT_B) $(SYNTH_REPEAT_REF))

# ============================================================================
# Comparison on a netlist with one line changed
# ============================================================================

synth-repeat-bad:
	@test -s $(SYNTH_REPEAT_REF) || { echo "synth-repeat-bad: $(SYNTH_REPEAT_REF) is missing"; exit 1; }
	@mkdir -p $(SYNTH_REPEAT_DIR)/bad
	@sed '0,/INVx1_ASAP7_75t_R /s//INVx2_ASAP7_75t_R /' $(SYNTH_REPEAT_REF) > $(SYNTH_REPEAT_DIR)/bad/eqf.v
	@test "$$(diff $(SYNTH_REPEAT_REF) $(SYNTH_REPEAT_DIR)/bad/eqf.v | grep -c '^>')" -eq 1 \
	  || { echo "synth-repeat-bad: the copy does not differ in exactly one line"; exit 1; }
	@! ($(call synth_repeat_compare,$(SYNTH_REPEAT_REF),$(SYNTH_REPEAT_DIR)/bad/eqf.v)) \
	  || { echo "synth-repeat-bad: the comparison passed a changed netlist"; exit 1; }
	@echo "synth-repeat-bad: the comparison failed on the changed netlist, as it must"

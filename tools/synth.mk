# ----------------------------------------------------------------------------
# synth.mk  Synthesis rules, included by the top Makefile
# ----------------------------------------------------------------------------

LANES     ?= 2
SYNTH_VT  ?= R L
SYNTH_DIR ?= build/synth

SYNTH_RTL := $(wildcard rtl/*.sv)
SYNTH_SDC ?= constraints/eqf_func.sdc

# Lines of the log kept beside the netlist
SYNTH_EXCERPT := ^(ERROR|Warning)|FLOW-04[02]|PROOF-001|generated-by: gatesyn

.PHONY: synth synth-sizing FORCE

synth: $(SYNTH_DIR)/eqf.v

# ============================================================================
# Main netlist
# ============================================================================

# A change of LANES, SYNTH_VT or the constraints' path alone must also
# rebuild the netlist. The block's own constraints leave the settings line
# as it was.
SYNTH_SDC_TAG := $(if $(filter constraints/eqf_func.sdc,$(SYNTH_SDC)),, SDC=$(SYNTH_SDC))

$(SYNTH_DIR)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "LANES=$(LANES) VT=$(SYNTH_VT)$(SYNTH_SDC_TAG)" | cmp -s - $@ || echo "LANES=$(LANES) VT=$(SYNTH_VT)$(SYNTH_SDC_TAG)" > $@

$(SYNTH_DIR)/eqf.v: tools/synth.tcl $(SYNTH_RTL) $(SYNTH_SDC) $(SYNTH_DIR)/settings.txt
	rm -rf $(SYNTH_DIR)/stages
	gatesyn tools/synth.tcl $(LANES) $(SYNTH_DIR) "$(SYNTH_VT)" $(SYNTH_SDC) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E '$(SYNTH_EXCERPT)' $(SYNTH_DIR)/synth.log > $(SYNTH_DIR)/synth_excerpt.txt || true
	cat $(SYNTH_DIR)/synth_excerpt.txt $(SYNTH_DIR)/counts.txt
	test -s $@

# ============================================================================
# Sizing at one and two lanes
# ============================================================================

synth-sizing: $(SYNTH_DIR)/lanes1/eqf.v $(SYNTH_DIR)/lanes2/eqf.v
	for lanes in 1 2; do echo "LANES=$$lanes"; cat $(SYNTH_DIR)/lanes$$lanes/counts.txt; done

$(SYNTH_DIR)/lanes%/eqf.v: tools/synth.tcl $(SYNTH_RTL) $(SYNTH_SDC)
	mkdir -p $(@D)
	rm -rf $(@D)/stages
	gatesyn tools/synth.tcl $* $(@D) "$(SYNTH_VT)" > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E '$(SYNTH_EXCERPT)' $(@D)/synth.log > $(@D)/synth_excerpt.txt || true
	test -s $@

FORCE:

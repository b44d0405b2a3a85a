# ----------------------------------------------------------------------------
# respin.mk  Release 1.7, release 1.6 laid out anew
# ----------------------------------------------------------------------------

# Release 1.7 is release 1.6's patched copy (release 1.1's patches and 1.6's)
# synthesized anew and laid out through the whole flow with release 1.5's
# scripts, release 1.5's settings and respin/flow.tcl after them, on release
# 1.5's outline, pins and upper grid. Its layout, views, checks and sign-off
# go to folders of its own.
RESPIN_DIR         := build/respin
RESPIN_SETTINGS    := $(AREA_SETTINGS) respin/flow.tcl
RESPIN_PNR_DIR     ?= $(RESPIN_DIR)/pnr
RESPIN_VIEWS_DIR   := $(RESPIN_DIR)/views
RESPIN_CHECK_DIR   := $(RESPIN_DIR)/checks
RESPIN_FINAL_STAGE := 10_leakage
RESPIN_SIGNOFF_OUT := build/signoff/eqf-respin
RESPIN_NETLIST     ?= $(METAL_SYNTH)
RESPIN_PIN_ORDER    = $(FAST_PIN_FILE)

# A trial may name a settings file read after the release's own
RESPIN_TRIAL       ?=

CLEAN_DIRS         += $(RESPIN_DIR)

.PHONY: respin-place respin-restitch respin-cts respin-route respin-layout respin-gds respin-views \
        respin-views-update respin-picture respin-placed-picture respin-equiv-restitch respin-hold-split \
        respin-signoff respin-checks respin-check-floorplan

# ============================================================================
# Layout
# ============================================================================

RESPIN_LAYOUT_VARS = PNR_NETLIST=$(RESPIN_NETLIST) FLOW_SETTINGS="$(RESPIN_SETTINGS) $(RESPIN_TRIAL)" \
                     PIN_ORDER_DEF=$(RESPIN_PIN_ORDER) PNR_RESTITCH=1
RESPIN_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(RESPIN_PNR_DIR) VIEWS_DIR=$(RESPIN_VIEWS_DIR) $(RESPIN_LAYOUT_VARS)

respin-place: $(RESPIN_NETLIST) $(RESPIN_PIN_ORDER)
	$(RESPIN_MAKE) detail

respin-restitch: $(RESPIN_NETLIST) $(RESPIN_PIN_ORDER)
	$(RESPIN_MAKE) $(RESPIN_PNR_DIR)/7_restitch.odb

respin-cts: $(RESPIN_NETLIST) $(RESPIN_PIN_ORDER)
	$(RESPIN_MAKE) cts

respin-route: $(RESPIN_NETLIST) $(RESPIN_PIN_ORDER)
	$(RESPIN_MAKE) route

respin-layout: $(RESPIN_NETLIST) $(RESPIN_PIN_ORDER)
	$(RESPIN_MAKE) leakage

respin-gds: respin-layout
	$(RESPIN_MAKE) gds PNR_FINAL_STAGE=$(RESPIN_FINAL_STAGE)

respin-views: respin-gds
	$(RESPIN_MAKE) views PNR_FINAL_STAGE=$(RESPIN_FINAL_STAGE) REFERENCE_NETLIST=$(RESPIN_VIEWS_DIR)/eqf_top.v

respin-placed-picture: respin-place
	$(RESPIN_MAKE) picture

respin-picture: respin-layout
	$(RESPIN_MAKE) picture-routed PNR_FINAL_STAGE=$(RESPIN_FINAL_STAGE)

# Copies the checked text views into respin/views/, byte for byte
respin-views-update: respin-views
	@mkdir -p respin/views
	@for view in $(VIEWS_COMMITTED); do cp $(RESPIN_VIEWS_DIR)/$$view respin/views/$$view || exit 1; done
	@echo "respin-views-update: $(words $(VIEWS_COMMITTED)) views copied into respin/views/"

# ============================================================================
# Equivalence and hold split
# ============================================================================

# The restitched netlist against release 1.6's patched RTL, with the copy's
# synthesis as the hints. The copy's files carry the dates of their copying,
# so its netlist is named as made.
respin-equiv-restitch: $(RESPIN_NETLIST) respin-restitch
	$(MAKE) --no-print-directory -C $(METAL_SRC) -o build/synth/eqf.v equiv-placed \
	    PLACED_NETLIST=$(abspath $(RESPIN_PNR_DIR))/7_restitch.v EQUIV_DIR=../../respin/eqcheck

respin-hold-split: respin-layout
	python3 scripts/hold_split.py $(RESPIN_PNR_DIR)/$(RESPIN_FINAL_STAGE).v

# ============================================================================
# Sign-off and own checks
# ============================================================================

# Release 1.6's final DEF is the frozen start, so it is built first
respin-signoff: respin-views metal-layout $(METAL_SYNTH)
	signoff run signoff/eqf_respin.toml --out $(RESPIN_SIGNOFF_OUT)

# The spare flops that the plan puts on free-running leaves
RESPIN_FREE_RUNNING := respin/free_running_spares.txt

RESPIN_CHECK_ENV = PNR_DIR=$(RESPIN_PNR_DIR) CHECK_DIR=$(RESPIN_CHECK_DIR) \
                   FINAL_DEF=$(RESPIN_PNR_DIR)/$(RESPIN_FINAL_STAGE).def \
                   FLOORPLAN_DEF=$(RESPIN_PNR_DIR)/3_pdn.def SYNTH_NETLIST=$(RESPIN_NETLIST) \
                   CHAIN_REPORT=$(RESPIN_PNR_DIR)/reports/7_scan_chains.rpt $(AREA_OUTLINE) \
                   SPARE_FREE_RUNNING=$(RESPIN_FREE_RUNNING) \
                   RESET_RTL="$(addprefix $(METAL_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))"

RESPIN_OWN_CHECKS := scan-sim reset-sim vt-report vt-paths utilization clock-report clock-tree clock-gating \
                     spare-check spare-check-bad-gated

respin-checks: respin-layout $(RESPIN_NETLIST)
	@status=0; \
	for check in $(RESPIN_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(RESPIN_CHECK_ENV) || status=1; \
	done; \
	$(MAKE) --no-print-directory respin-check-floorplan || status=1; \
	$(MAKE) --no-print-directory pixel-ports || status=1; \
	python3 scripts/hold_split.py $(RESPIN_PNR_DIR)/$(RESPIN_FINAL_STAGE).v > $(RESPIN_CHECK_DIR)/hold_split.txt || status=1; \
	cat $(RESPIN_CHECK_DIR)/hold_split.txt; \
	exit $$status

# Floorplan and scan targets against release 1.5's floorplan settings, which
# release 1.7 keeps, on the final stage or, as in CI, on the stitch after
# the tree
RESPIN_CHECK_STAGE ?= $(RESPIN_FINAL_STAGE)

respin-check-floorplan: scripts/check_floorplan.py
	FLOW_SETTINGS="$(RESPIN_SETTINGS)" PIN_ORDER_DEF=$(RESPIN_PIN_ORDER) \
	    python3 scripts/check_floorplan.py --start $(RESPIN_PNR_DIR)/3_pdn.def \
	    --placed $(RESPIN_PNR_DIR)/$(RESPIN_CHECK_STAGE).def

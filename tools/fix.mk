# ----------------------------------------------------------------------------
# fix.mk  Release 1.8, release 1.7 with its faults mended
# ----------------------------------------------------------------------------

# Release 1.8 is release 1.7 with the clear claim, the reset response, the
# transfer registers and the shift constraints mended. Its RTL, constraints,
# bench and any model change are patches in eco/ applied to a copy of the
# tree after those of release 1.6. The copy is synthesized anew and laid out
# through the whole flow with release 1.7's scripts and settings and those of
# fix/flow.tcl, on release 1.7's outline, pins and upper grid.
FIX_DIR            ?= build/fix
FIX_SRC            := $(FIX_DIR)/src
FIX_RTL_PATCH      ?= eco/fix_rtl.patch
FIX_SDC_PATCH      ?= eco/fix_constraints.patch
FIX_BENCH_PATCH    ?= eco/fix_bench.patch
FIX_MODEL_PATCH    ?= $(wildcard eco/fix_model.patch)
FIX_PATCHES         = $(METAL_PATCHES) $(FIX_RTL_PATCH) $(FIX_SDC_PATCH) $(wildcard $(FIX_BENCH_PATCH)) $(FIX_MODEL_PATCH)
FIX_SYNTH          := $(FIX_SRC)/build/synth/eqf.v
FIX_SDC            := $(FIX_SRC)/constraints/eqf_func.sdc
FIX_SHIFT_SDC      := $(FIX_SRC)/constraints/eqf_shift.sdc

FIX_PNR_DIR        ?= $(FIX_DIR)/pnr
FIX_VIEWS_DIR      := $(FIX_DIR)/views
FIX_CHECK_DIR      := $(FIX_DIR)/checks
FIX_FINAL_STAGE    := 10_leakage
FIX_SIGNOFF_OUT    := build/signoff/eqf-fix
FIX_SETTINGS        = $(RESPIN_SETTINGS) fix/flow.tcl

# A trial may name a settings file read after the release's own
FIX_TRIAL          ?=

CLEAN_DIRS         += $(FIX_DIR)

.PHONY: fix-src fix-synth fix-place fix-restitch fix-cts fix-route fix-layout fix-gds fix-views \
        fix-views-update fix-picture fix-equiv-restitch fix-hold-split fix-signoff fix-checks \
        fix-check-floorplan fix-overflow-sim

# ============================================================================
# Patched copy and its synthesis
# ============================================================================

# Made anew only when a hashed committed file or a patch changes in content
FIX_UNHASHED  = $(METAL_UNHASHED)|^(respin|fix)/views/

$(FIX_SRC)/tree.sha256: FORCE
	@mkdir -p $(FIX_DIR)
	@{ $(ECO_FILES) | grep -zEv '$(FIX_UNHASHED)' | xargs -0 sha256sum; sha256sum $(FIX_PATCHES); } \
	    > $(FIX_DIR)/tree.sha256.new.$$$$; \
	new=$(FIX_DIR)/tree.sha256.new.$$$$; \
	if cmp -s $$new $@; then rm $$new; else \
	  rm -rf $(FIX_SRC) && mkdir -p $(FIX_SRC) && \
	  $(ECO_FILES) | rsync -a --from0 --files-from=- ./ $(FIX_SRC)/ && \
	  for patch in $(FIX_PATCHES); do \
	    patch -d $(FIX_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	  done && \
	  (cd $(FIX_SRC) && python3 tests/gen_cases.py > gen_cases.log) && \
	  echo "fix-src: $(FIX_SRC) patched with $(FIX_PATCHES) and its cases written" && \
	  mv $$new $@; fi

fix-src: $(FIX_SRC)/tree.sha256

$(FIX_SYNTH): $(FIX_SRC)/tree.sha256
	$(MAKE) --no-print-directory -C $(FIX_SRC) synth
	@touch $@

fix-synth: $(FIX_SYNTH)

# ============================================================================
# Layout
# ============================================================================

FIX_LAYOUT_VARS = PNR_NETLIST=$(FIX_SYNTH) FLOW_SETTINGS="$(FIX_SETTINGS) $(FIX_TRIAL)" \
                  PIN_ORDER_DEF=$(FAST_PIN_FILE) PNR_RESTITCH=1 PNR_GATE_SPLIT=1 PNR_SDC=$(FIX_SDC) PNR_SHIFT_SDC=$(FIX_SHIFT_SDC)
FIX_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(FIX_PNR_DIR) VIEWS_DIR=$(FIX_VIEWS_DIR) $(FIX_LAYOUT_VARS)

fix-place: $(FIX_SYNTH) $(FAST_PIN_FILE)
	$(FIX_MAKE) detail

fix-restitch: $(FIX_SYNTH) $(FAST_PIN_FILE)
	$(FIX_MAKE) $(FIX_PNR_DIR)/7_restitch.odb

fix-cts: $(FIX_SYNTH) $(FAST_PIN_FILE)
	$(FIX_MAKE) cts

fix-route: $(FIX_SYNTH) $(FAST_PIN_FILE)
	$(FIX_MAKE) route

fix-layout: $(FIX_SYNTH) $(FAST_PIN_FILE)
	$(FIX_MAKE) leakage

fix-gds: fix-layout
	$(FIX_MAKE) gds PNR_FINAL_STAGE=$(FIX_FINAL_STAGE)

fix-views: fix-gds
	$(FIX_MAKE) views PNR_FINAL_STAGE=$(FIX_FINAL_STAGE) REFERENCE_NETLIST=$(FIX_VIEWS_DIR)/eqf_top.v

fix-picture: fix-layout
	$(FIX_MAKE) picture-routed PNR_FINAL_STAGE=$(FIX_FINAL_STAGE)

# Copies the checked text views into fix/views/, byte for byte
fix-views-update: fix-views
	@mkdir -p fix/views
	@for view in $(VIEWS_COMMITTED); do cp $(FIX_VIEWS_DIR)/$$view fix/views/$$view || exit 1; done
	@echo "fix-views-update: $(words $(VIEWS_COMMITTED)) views copied into fix/views/"

# ============================================================================
# Equivalence and hold split
# ============================================================================

# The restitched netlist against the copy's RTL, with the copy's synthesis
# as the hints
fix-equiv-restitch: $(FIX_SYNTH) fix-restitch
	$(MAKE) --no-print-directory -C $(FIX_SRC) -o build/synth/eqf.v equiv-placed \
	    PLACED_NETLIST=$(abspath $(FIX_PNR_DIR))/7_restitch.v EQUIV_DIR=../../fix/eqcheck

fix-hold-split: fix-layout
	python3 scripts/hold_split.py $(FIX_PNR_DIR)/$(FIX_FINAL_STAGE).v

# ============================================================================
# Sign-off and own checks
# ============================================================================

# Release 1.7's final DEF is the frozen start, so it is built first
fix-signoff: fix-views respin-layout $(FIX_SYNTH)
	signoff run signoff/eqf_fix.toml --out $(FIX_SIGNOFF_OUT)

# The spare flops that the stitch stage put on free-running leaves
FIX_FREE_RUNNING := fix/free_running_spares.txt

FIX_CHECK_ENV = PNR_DIR=$(FIX_PNR_DIR) CHECK_DIR=$(FIX_CHECK_DIR) \
                FINAL_DEF=$(FIX_PNR_DIR)/$(FIX_FINAL_STAGE).def \
                FLOORPLAN_DEF=$(FIX_PNR_DIR)/3_pdn.def SYNTH_NETLIST=$(FIX_SYNTH) \
                CHAIN_REPORT=$(FIX_PNR_DIR)/reports/7_scan_chains.rpt $(AREA_OUTLINE) \
                SPARE_FREE_RUNNING=$(FIX_FREE_RUNNING) \
                RESET_RTL="$(addprefix $(FIX_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))"

FIX_OWN_CHECKS  = $(RESPIN_OWN_CHECKS)

fix-checks: fix-layout $(FIX_SYNTH)
	@mkdir -p $(FIX_CHECK_DIR)
	@status=0; \
	for check in $(FIX_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(FIX_CHECK_ENV) || status=1; \
	done; \
	$(MAKE) --no-print-directory fix-check-floorplan || status=1; \
	$(MAKE) --no-print-directory pixel-ports PIXEL_PORT_LAYOUTS="1.7=$(RESPIN_PNR_DIR)/$(RESPIN_FINAL_STAGE).def \
	    1.8=$(FIX_PNR_DIR)/$(FIX_FINAL_STAGE).def" PIXEL_PORT_ENFORCE=1.8 || status=1; \
	python3 scripts/hold_split.py $(FIX_PNR_DIR)/$(FIX_FINAL_STAGE).v > $(FIX_CHECK_DIR)/hold_split.txt || status=1; \
	cat $(FIX_CHECK_DIR)/hold_split.txt; \
	exit $$status

# Floorplan and scan targets against release 1.7's settings, on the final
# stage or, as in CI, on the stitch after the tree
FIX_CHECK_STAGE ?= $(FIX_FINAL_STAGE)

fix-check-floorplan: scripts/check_floorplan.py
	FLOW_SETTINGS="$(FIX_SETTINGS)" PIN_ORDER_DEF=$(FAST_PIN_FILE) \
	    python3 scripts/check_floorplan.py --start $(FIX_PNR_DIR)/3_pdn.def \
	    --placed $(FIX_PNR_DIR)/$(FIX_CHECK_STAGE).def

# The long overflow run on the copy's RTL and bench
fix-overflow-sim: fix-src
	$(MAKE) --no-print-directory -C $(FIX_SRC) overflow-sim

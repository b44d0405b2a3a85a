# ----------------------------------------------------------------------------
# power.mk  Release 1.2 laid out again for power on the same abstract
# ----------------------------------------------------------------------------

# Release 1.2 is the 1.1 design, built through the whole flow from synthesis
# in a patched copy of the tree of its own, with the settings of
# power/flow.tcl. Its RTL patches, where it has any, come after those of 1.1.
POWER_DIR         := build/power
POWER_SRC         := $(POWER_DIR)/src
POWER_RTL_PATCHES := $(sort $(wildcard power/*.patch))
POWER_PATCHES     := $(ECO_PATCHES) $(POWER_RTL_PATCHES)
POWER_SETTINGS    := power/flow.tcl
POWER_PNR_DIR     := $(POWER_DIR)/pnr
POWER_VIEWS_DIR   := $(POWER_DIR)/views
POWER_CHECK_DIR   := $(POWER_DIR)/checks
POWER_FINAL_STAGE := 10_leakage
POWER_SIGNOFF_OUT := build/signoff/eqf-power
POWER_SYNTH       := $(POWER_SRC)/build/synth/eqf.v

# Workload activity of the released 1.1 layout, for the power report of each
# stage. Sign-off of 1.1 writes it.
POWER_ACTIVITY_FILE ?= $(ECO_SIGNOFF_OUT)/activity/activity.tcl

CLEAN_DIRS        += $(POWER_DIR)

.PHONY: power-src power-synth power-layout power-cts power-gds power-views power-views-update \
        power-signoff power-checks power-check-floorplan power-stage-report \
        power-picture

# ============================================================================
# Patched copy of the tree
# ============================================================================

# The copy is made anew only when a hashed committed file or a patch changes,
# as for release 1.1
POWER_UNHASHED := ^(doc|runs|views|eco/views|power/views|fast/views|signoff|\.ci)/|^README

$(POWER_SRC)/tree.sha256: FORCE
	@mkdir -p $(POWER_DIR)
	@$(ECO_FILES) | grep -zEv '$(POWER_UNHASHED)' | xargs -0 sha256sum > $(POWER_DIR)/tree.sha256.new.$$$$; \
	new=$(POWER_DIR)/tree.sha256.new.$$$$; \
	if cmp -s $$new $@; then rm $$new; else \
	  rm -rf $(POWER_SRC) && mkdir -p $(POWER_SRC) && \
	  $(ECO_FILES) | rsync -a --from0 --files-from=- ./ $(POWER_SRC)/ && \
	  for patch in $(POWER_PATCHES); do \
	    patch -d $(POWER_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	  done && \
	  (cd $(POWER_SRC) && python3 tests/gen_cases.py > gen_cases.log) && \
	  echo "power-src: $(POWER_SRC) patched with $(POWER_PATCHES) and its cases written" && \
	  mv $$new $@; fi

power-src: $(POWER_SRC)/tree.sha256

# ============================================================================
# Synthesis and layout in the copy
# ============================================================================

# The copy's own rules run inside it. Its layout goes to folders beside the
# copy, so that a new copy keeps them.
#
# The pins are copied from the final DEF of release 1.1. CI passes the
# committed pin file of the released 1.2 abstract instead, which holds the
# same pins, so that it need not build the 1.0 and 1.1 layouts first.
POWER_PIN_SOURCE ?= $(ECO_PNR_DIR)/$(ECO_FINAL_STAGE).def
POWER_MAKE = $(MAKE) --no-print-directory -C $(POWER_SRC) PNR_DIR=../pnr VIEWS_DIR=../views \
             FLOW_SETTINGS=$(POWER_SETTINGS) PIN_SOURCE_DEF=$(abspath $(POWER_PIN_SOURCE))

$(POWER_SYNTH): $(POWER_SRC)/tree.sha256
	$(MAKE) --no-print-directory -C $(POWER_SRC) synth
	@touch $@

power-synth: $(POWER_SYNTH)

power-cts: $(POWER_SYNTH) $(POWER_PIN_SOURCE)
	$(POWER_MAKE) cts

power-layout: $(POWER_SYNTH) $(POWER_PIN_SOURCE)
	$(POWER_MAKE) leakage

power-gds: power-layout
	$(POWER_MAKE) gds PNR_FINAL_STAGE=$(POWER_FINAL_STAGE)

power-views: power-gds
	$(POWER_MAKE) views PNR_FINAL_STAGE=$(POWER_FINAL_STAGE)

power-picture: power-layout
	$(POWER_MAKE) picture-routed PNR_FINAL_STAGE=$(POWER_FINAL_STAGE)

# Copies the checked text views into power/views/, byte for byte
power-views-update: power-views
	@mkdir -p power/views
	@for view in $(VIEWS_COMMITTED); do cp $(POWER_VIEWS_DIR)/$$view power/views/$$view || exit 1; done
	@echo "power-views-update: $(words $(VIEWS_COMMITTED)) views copied into power/views/"

# Workload power of one stage, on the activity of the 1.1 layout
power-stage-report: $(POWER_SYNTH)
	$(POWER_MAKE) power-report POWER_STAGE=$(POWER_STAGE) POWER_ACTIVITY=$(abspath $(POWER_ACTIVITY_FILE))

# ============================================================================
# Sign-off and own checks
# ============================================================================

POWER_CHECK_ENV := PNR_DIR=$(POWER_PNR_DIR) CHECK_DIR=$(POWER_CHECK_DIR) \
                   FINAL_DEF=$(POWER_PNR_DIR)/$(POWER_FINAL_STAGE).def \
                   FLOORPLAN_DEF=$(POWER_PNR_DIR)/3_pdn.def SYNTH_NETLIST=$(POWER_SYNTH) \
                   RESET_RTL="$(addprefix $(POWER_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))"

POWER_OWN_CHECKS := scan-sim reset-sim vt-report vt-paths utilization clock-report clock-tree clock-gating

power-signoff: power-views
	signoff run signoff/eqf_power.toml --out $(POWER_SIGNOFF_OUT)

power-checks: power-layout
	@status=0; \
	for check in $(POWER_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(POWER_CHECK_ENV) || status=1; \
	done; \
	$(MAKE) --no-print-directory power-check-floorplan || status=1; \
	exit $$status

# Floorplan and scan targets of the 1.2 layout against its own floorplan, on
# the final stage or, as in CI, on the clock tree stage
POWER_CHECK_STAGE ?= $(POWER_FINAL_STAGE)

power-check-floorplan: scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --start $(POWER_PNR_DIR)/3_pdn.def \
	    --placed $(POWER_PNR_DIR)/$(POWER_CHECK_STAGE).def

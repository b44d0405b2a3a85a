# ----------------------------------------------------------------------------
# area.mk  Release 1.5, release 1.2 on an outline 15% smaller
# ----------------------------------------------------------------------------

# Release 1.5 is release 1.2 (its patched copy and its synthesis) laid out
# again through the whole flow on a core of 402 rows and 2,814 sites, with
# the settings of area/flow.tcl: the released pins in their order, a scan
# stitch that follows the clock tree ahead of hold repair, and spare cells.
# Its layout, views, checks and sign-off go to folders of its own.
AREA_DIR         := build/area
AREA_SETTINGS    := area/flow.tcl
AREA_PNR_DIR     ?= $(AREA_DIR)/pnr
AREA_VIEWS_DIR   := $(AREA_DIR)/views
AREA_CHECK_DIR   := $(AREA_DIR)/checks
AREA_FINAL_STAGE := 10_leakage
AREA_SIGNOFF_OUT := build/signoff/eqf-area

# The netlist is release 1.2's synthesis in its patched copy; a trial may
# name a copy of it, which leaves the patched copy alone
AREA_NETLIST     ?= $(POWER_SYNTH)

# The pins of the released 1.2 abstract, whose edges and order are kept
AREA_PIN_ORDER    = $(FAST_PIN_FILE)

# Candidate floorplans of the reading, each a settings file read after the
# release's own
AREA_CANDIDATE   ?=
AREA_CANDIDATES  := band_west row_north band_channel
AREA_READING_PICTURE := doc/area_candidates.png

CLEAN_DIRS       += $(AREA_DIR)

.PHONY: area-place area-restitch area-cts area-route area-layout area-gds area-views area-views-update \
        area-picture area-placed-picture area-candidate area-floorplan-reading area-signoff area-checks \
        area-check-floorplan area-equiv-restitch area-hold-split area-utilization-403

# ============================================================================
# Layout
# ============================================================================

# The layout runs in this tree on the copy's netlist, with the stitch that
# follows the tree (PNR_RESTITCH)
AREA_LAYOUT_VARS = PNR_NETLIST=$(AREA_NETLIST) FLOW_SETTINGS="$(AREA_SETTINGS)" \
                   PIN_ORDER_DEF=$(AREA_PIN_ORDER) PNR_RESTITCH=1
AREA_MAKE = $(MAKE) --no-print-directory PNR_DIR=$(AREA_PNR_DIR) VIEWS_DIR=$(AREA_VIEWS_DIR) $(AREA_LAYOUT_VARS)

area-place: $(AREA_NETLIST) $(AREA_PIN_ORDER)
	$(AREA_MAKE) detail

area-restitch: $(AREA_NETLIST) $(AREA_PIN_ORDER)
	$(AREA_MAKE) $(AREA_PNR_DIR)/7_restitch.odb

area-cts: $(AREA_NETLIST) $(AREA_PIN_ORDER)
	$(AREA_MAKE) cts

area-route: $(AREA_NETLIST) $(AREA_PIN_ORDER)
	$(AREA_MAKE) route

area-layout: $(AREA_NETLIST) $(AREA_PIN_ORDER)
	$(AREA_MAKE) leakage

area-gds: area-layout
	$(AREA_MAKE) gds PNR_FINAL_STAGE=$(AREA_FINAL_STAGE)

# The hand-off constraints take their reference registers in the timer
# alone, as their check does (release 1.4's rule)
area-views: area-gds
	$(AREA_MAKE) views PNR_FINAL_STAGE=$(AREA_FINAL_STAGE) REFERENCE_NETLIST=$(AREA_VIEWS_DIR)/eqf_top.v

area-placed-picture: area-place
	$(AREA_MAKE) picture

area-picture: area-layout
	$(AREA_MAKE) picture-routed PNR_FINAL_STAGE=$(AREA_FINAL_STAGE)

# Copies the checked text views into area/views/, byte for byte
area-views-update: area-views
	@mkdir -p area/views
	@for view in $(VIEWS_COMMITTED); do cp $(AREA_VIEWS_DIR)/$$view area/views/$$view || exit 1; done
	@echo "area-views-update: $(words $(VIEWS_COMMITTED)) views copied into area/views/"

# ============================================================================
# Floorplan reading
# ============================================================================

# A candidate floorplan, placed in a folder of its own with its settings
# file read after the release's own
area-candidate: $(AREA_NETLIST) $(AREA_PIN_ORDER)
	@test -n "$(AREA_CANDIDATE)" || { echo "area-candidate: AREA_CANDIDATE names no settings file"; exit 1; }
	$(MAKE) --no-print-directory detail picture $(AREA_LAYOUT_VARS) \
	    PNR_DIR=$(AREA_DIR)/candidates/$(basename $(notdir $(AREA_CANDIDATE))) \
	    FLOW_SETTINGS="$(AREA_SETTINGS) $(AREA_CANDIDATE)"

# Each candidate placed, then read on its global routes (congestion, wire
# length of the SRAM interfaces and the pixel inputs, setup at SS) and drawn
# with the placement's routing demand. The three pictures side by side, the
# placement above the demand, go to the reading record.
area-floorplan-reading: $(AREA_NETLIST) $(AREA_PIN_ORDER)
	@for candidate in $(AREA_CANDIDATES); do \
	  $(MAKE) --no-print-directory area-candidate AREA_CANDIDATE=area/candidates/$$candidate.tcl || exit 1; \
	done
	@for candidate in $(AREA_CANDIDATES); do \
	  dir=$(AREA_DIR)/candidates/$$candidate; \
	  settings="$(AREA_SETTINGS) area/candidates/$$candidate.tcl"; \
	  BUILD_DIR=$$dir NETLIST=$(AREA_NETLIST) FLOW_SETTINGS="$$settings" PIN_ORDER_DEF=$(AREA_PIN_ORDER) \
	     laypnr -exit -no_splash -threads 4 scripts/floorplan_reading.tcl > $$dir/logs/reading.log 2>&1 \
	  && FLOW_SETTINGS="$$settings" PIN_ORDER_DEF=$(AREA_PIN_ORDER) \
	     DEF=$$dir/6_detail.def IMAGE=$(abspath $(AREA_DIR))/candidates/$$candidate/congestion_full.png QT_QPA_PLATFORM=offscreen \
	     openroad -no_splash -exit scripts/congestion_picture.tcl > $$dir/logs/congestion.log 2>&1 \
	  || { tail -20 $$dir/logs/reading.log; exit 1; }; \
	  magick $$dir/layout_full.png -resize 500x $$dir/placed_small.png; \
	  magick $$dir/congestion_full.png -resize 500x $$dir/congestion_small.png; \
	  magick $$dir/placed_small.png $$dir/congestion_small.png -append $$dir/reading.png; \
	  echo "== $$candidate"; grep -E '^reading:|GRT-9011' $$dir/logs/reading.log; \
	  grep -A12 'Final congestion report' $$dir/logs/reading.log | grep '^Total'; \
	done
	magick $(foreach candidate,$(AREA_CANDIDATES),$(AREA_DIR)/candidates/$(candidate)/reading.png) \
	    +append -colors 64 $(AREA_READING_PICTURE)

# ============================================================================
# Equivalence and readings of the stitch that follows the tree
# ============================================================================

# The restitched netlist against release 1.1's RTL in the patched copy, with
# the copy's synthesis as the hints. The copy's files carry the dates of
# their copying, so its netlist is named as made.
area-equiv-restitch: $(AREA_NETLIST) area-restitch
	$(POWER_MAKE) -o build/synth/eqf.v equiv-placed PLACED_NETLIST=$(abspath $(AREA_PNR_DIR))/7_restitch.v EQUIV_DIR=../../area/eqcheck

# Hold buffers of the final netlist by the paths they serve, beside release
# 1.2's
area-hold-split: area-layout
	python3 scripts/hold_split.py $(AREA_PNR_DIR)/$(AREA_FINAL_STAGE).v

# ============================================================================
# Sign-off and own checks
# ============================================================================

AREA_OUTLINE  = OUTLINE_ROWS_SITES="402 2814" OUTLINE_ASPECT=1.4 DIE_GOAL_UM2=17090

AREA_CHECK_ENV  = PNR_DIR=$(AREA_PNR_DIR) CHECK_DIR=$(AREA_CHECK_DIR) \
                  FINAL_DEF=$(AREA_PNR_DIR)/$(AREA_FINAL_STAGE).def \
                  FLOORPLAN_DEF=$(AREA_PNR_DIR)/3_pdn.def SYNTH_NETLIST=$(AREA_NETLIST) \
                  CHAIN_REPORT=$(AREA_PNR_DIR)/reports/7_scan_chains.rpt $(AREA_OUTLINE) \
                  RESET_RTL="$(addprefix $(POWER_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))"

AREA_OWN_CHECKS := scan-sim reset-sim vt-report vt-paths utilization clock-report clock-tree clock-gating spare-check

# Release 1.2's layout is the frozen start, so it is built first
area-signoff: area-views power-layout
	signoff run signoff/eqf_area.toml --out $(AREA_SIGNOFF_OUT)

area-checks: area-layout
	@status=0; \
	for check in $(AREA_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(AREA_CHECK_ENV) || status=1; \
	done; \
	$(MAKE) --no-print-directory area-check-floorplan || status=1; \
	$(MAKE) --no-print-directory area-hold-split > $(AREA_CHECK_DIR)/hold_split.txt || status=1; \
	cat $(AREA_CHECK_DIR)/hold_split.txt; \
	exit $$status

# Floorplan and scan targets of the 1.5 layout against its own floorplan and
# settings, on the final stage or, as in CI, on the stitch after the tree
AREA_CHECK_STAGE ?= $(AREA_FINAL_STAGE)

area-check-floorplan: scripts/check_floorplan.py
	FLOW_SETTINGS=$(AREA_SETTINGS) PIN_ORDER_DEF=$(AREA_PIN_ORDER) \
	    python3 scripts/check_floorplan.py --start $(AREA_PNR_DIR)/3_pdn.def \
	    --placed $(AREA_PNR_DIR)/$(AREA_CHECK_STAGE).def

# The utilization check on a core one row too tall, which must fail: the
# floorplan of area/outline_403.tcl to the power grid, then the check in the
# mode of the release's outline. The target passes when the check fails.
AREA_403_DIR := $(AREA_DIR)/outline_403

area-utilization-403: $(AREA_NETLIST) $(AREA_PIN_ORDER)
	$(MAKE) --no-print-directory floorplan $(AREA_LAYOUT_VARS) PNR_DIR=$(AREA_403_DIR) \
	    FLOW_SETTINGS="$(AREA_SETTINGS) area/outline_403.tcl"
	@if $(MAKE) --no-print-directory utilization PNR_DIR=$(AREA_403_DIR) CHECK_DIR=$(AREA_403_DIR)/checks \
	      FLOORPLAN_DEF=$(AREA_403_DIR)/3_pdn.def FINAL_DEF=$(AREA_403_DIR)/3_pdn.def $(AREA_OUTLINE); then \
	    echo "area-utilization-403: the check passed a core of 403 rows"; exit 1; \
	else \
	    echo "area-utilization-403: the check failed a core of 403 rows, as it must"; \
	fi

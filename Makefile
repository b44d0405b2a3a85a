# ----------------------------------------------------------------------------
# Makefile  Build targets of the equalization fitter block
# ----------------------------------------------------------------------------

SHELL      := /bin/bash
SYNTH_DIR  ?= build/synth
CLEAN_DIRS := $(SYNTH_DIR)

.DEFAULT_GOAL := detail
.DELETE_ON_ERROR:

include $(sort $(wildcard tools/*.mk))
include scripts/formal.mk
include scripts/reading.mk
include scripts/gate_power.mk
include scripts/metal_reading.mk
include scripts/metal_bench.mk
include scripts/hold_reading.mk

.PHONY: floorplan place scan detail cts route eco gds final picture picture-routed check-floorplan ci signoff signoff-1.0 \
        release-checksums clean

# ============================================================================
# Layout through placement
# ============================================================================

floorplan: $(PNR_DIR)/3_pdn.odb
place:     $(PNR_DIR)/4_place.odb
scan:      $(PNR_DIR)/5_scan_stitch.odb
detail:    $(PNR_DIR)/6_detail.odb

# ============================================================================
# Clock tree, routing and ECO
# ============================================================================

cts:       $(PNR_DIR)/7_cts.odb
route:     $(PNR_DIR)/8_route.odb
eco:       $(PNR_DIR)/9_eco.odb
final:     gds

# ============================================================================
# GDS
# ============================================================================

ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
SRAM_MASTER ?= fakeram_256x64
GDS_FILE  := $(PNR_DIR)/final.gds
GDS_LEFS  := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(ASAP7_DIR)/lef/$(SRAM_MASTER).lef
GDS_CELLS := $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(GDS_FILE)

# The platform has no layout of the SRAM, which stays an empty cell with its
# pins drawn from the DEF, as in the stock flow. The rule names the database
# beside the DEF, because make does not look at the date of a file that a
# rule without a recipe makes again.
$(GDS_FILE): scripts/def_to_gds.py $(PNR_DIR)/$(PNR_FINAL_STAGE).odb $(PNR_DIR)/$(PNR_FINAL_STAGE).def
	@mkdir -p $(PNR_DIR)/logs
	klayout -zz -r scripts/def_to_gds.py \
	    -rd def_file=$(PNR_DIR)/$(PNR_FINAL_STAGE).def -rd gds_file=$@ -rd top=eqf_top \
	    -rd tech_file=$(ASAP7_DIR)/KLayout/asap7.lyt \
	    -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" \
	    -rd allow_empty=$(SRAM_MASTER) > $(PNR_DIR)/logs/gds.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/logs/gds.log; exit 1; }
	@grep '^gds:' $(PNR_DIR)/logs/gds.log

# ============================================================================
# Picture and floorplan check
# ============================================================================

picture: $(PNR_DIR)/layout_placed.png

# The picture is drawn large enough for the tool to show each cell, then
# scaled down and reduced to a few colours.
$(PNR_DIR)/layout_placed.png: flow/picture.tcl flow/config.tcl $(PNR_DIR)/6_detail.def
	BUILD_DIR=$(PNR_DIR) DEF=$(PNR_DIR)/6_detail.def IMAGE=$(abspath $(PNR_DIR))/layout_full.png \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(PNR_DIR)/logs/picture.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/logs/picture.log; exit 1; }
	magick $(PNR_DIR)/layout_full.png -resize 600x -colors 32 $@
	test -s $@

picture-routed: $(PNR_DIR)/layout_routed.png

# Signal wires are drawn over the cells, and the supply grid is left out
$(PNR_DIR)/layout_routed.png: flow/picture.tcl flow/config.tcl $(PNR_DIR)/$(PNR_FINAL_STAGE).odb $(PNR_DIR)/$(PNR_FINAL_STAGE).def
	BUILD_DIR=$(PNR_DIR) DEF=$(PNR_DIR)/$(PNR_FINAL_STAGE).def IMAGE=$(abspath $(PNR_DIR))/layout_routed_full.png WIRES=1 \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(PNR_DIR)/logs/picture_routed.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/logs/picture_routed.log; exit 1; }
	magick $(PNR_DIR)/layout_routed_full.png -resize 600x -colors 64 $@
	test -s $@

check-floorplan: scripts/check_floorplan.py flow/config.tcl $(PNR_DIR)/3_pdn.def $(PNR_DIR)/6_detail.def
	python3 scripts/check_floorplan.py --start $(PNR_DIR)/3_pdn.def --placed $(PNR_DIR)/6_detail.def

# ============================================================================
# Pin table of the integration notes
# ============================================================================

.PHONY: pin-table

# Written from the committed abstract, so the notes follow the views
pin-table: doc/pins.rst

doc/pins.rst: scripts/pin_table.py views/eqf_top.lef
	python3 scripts/pin_table.py views/eqf_top.lef $@ --source "the abstract LEF in views"

# Release 1.5's pins on its new abstract
.PHONY: area-pin-table

area-pin-table: doc/pins_1.5.rst

doc/pins_1.5.rst: scripts/pin_table.py area/views/eqf_top.lef
	python3 scripts/pin_table.py area/views/eqf_top.lef $@ --source "the abstract LEF of release 1.5 in area/views" \
	    --target area-pin-table

# ============================================================================
# Sign-off
# ============================================================================

SIGNOFF_OUT := build/signoff/eqf
SIGNOFF_DEF := $(PNR_DIR)/$(PNR_FINAL_STAGE).def

# The releases are built first in four chains side by side: releases 1.0,
# 1.1 and 1.2, each of which starts from the one before; release 1.3, whose
# pins come from the committed pin file; release 1.4; and release 1.5, then
# release 1.6, the metal ECO on its database, and release 1.7, the respin of
# release 1.6's synthesis. The chains of 1.0 and 1.5 start once release
# 1.2's patched copy is synthesized, which both read. The shorter chains then
# run own checks that read only their own layout or the RTL. Release 1.4's
# checks read release 1.2's outline too, so they wait for the second phase.
#
# The sign-offs then run in two chains, each of which goes on to the own
# checks of its releases after its last sign-off, so that no check runs
# beside two sign-offs. In run R8, two sign-offs in their first minutes with
# two chains of checks beside them took 46.5 of 48.3 GB, and three sign-offs
# at once had run out of memory before. The sign-offs of 1.5, 1.6 and 1.7
# each make the layout before them, so they stay in the chain of 1.2. Within
# a chain every step runs, and a chain fails if any of its steps failed. The
# chains of one phase share no build folder, and each writes its log to
# build/release, with the start of each step in seconds of the whole run.
# The final DEFs of all eight are then held against their release records.
OWN_CHECKS := scan-sim reset-sim vt-report vt-paths utilization clock-report clock-tree \
              clock-gating check-floorplan overflow-sim

# The overflow run reads the RTL alone, so it runs during the builds
LAYOUT_CHECKS := $(addsuffix %FINAL_DEF=$(SIGNOFF_DEF),$(filter-out overflow-sim,$(OWN_CHECKS)))

RELEASE_LOGS   := build/release
RELEASE_BUILDS := release-build-1.0 release-build-1.3 release-build-1.4 release-build-1.5
RELEASE_CHAINS := release-signoff-a release-signoff-b

.PHONY: $(RELEASE_BUILDS) $(RELEASE_CHAINS) release-power-synth

signoff:
	@mkdir -p $(RELEASE_LOGS)
	@status=0; \
	export RELEASE_START=$$(date +%s); \
	$(MAKE) --no-print-directory -j4 -k $(RELEASE_BUILDS) || status=1; \
	$(MAKE) --no-print-directory -j2 -k $(RELEASE_CHAINS) || status=1; \
	for chain in $(RELEASE_BUILDS) $(RELEASE_CHAINS); do \
	    echo "== $$chain: $$(tail -1 $(RELEASE_LOGS)/$$chain.log)"; \
	    grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)|^step failed' $(RELEASE_LOGS)/$$chain.log; \
	done; \
	$(MAKE) --no-print-directory release-checksums || status=1; \
	exit $$status

# One chain: its steps in order, the log beside the others. A sign-off holds
# a lock through its first SIGNOFF_START_S seconds, so that no two
# sign-offs start together: in release run R9 the first minutes of two
# sign-offs side by side took 47.0 of 48.3 GB for about a minute.
SIGNOFF_START_S ?= 450

chain_run = start=$$(date +%s); status=0; \
	for step in $(2); do \
	    case $$step in *signoff*) exec 9>> $(RELEASE_LOGS)/signoff_start.lock; flock 9;; esac; \
	    echo "=== $$step at $$(( $$(date +%s) - $${RELEASE_START:-$$start} )) s" >> $(RELEASE_LOGS)/$(1).log; \
	    $(MAKE) --no-print-directory $$(echo $$step | tr '%' ' ') >> $(RELEASE_LOGS)/$(1).log 2>&1 9>&- & pid=$$!; \
	    case $$step in *signoff*) waited=0; \
	        while [ $$waited -lt $(SIGNOFF_START_S) ] && kill -0 $$pid 2>/dev/null; do sleep 5; waited=$$((waited + 5)); done; \
	        flock -u 9; exec 9>&-;; esac; \
	    wait $$pid || { status=1; echo "step failed: $$step" >> $(RELEASE_LOGS)/$(1).log; }; \
	done; \
	echo "$(1): status $$status after $$(( $$(date +%s) - start )) s" >> $(RELEASE_LOGS)/$(1).log; \
	exit $$status

# Release 1.2's patched copy and its synthesis, once, ahead of the two
# chains that read them
release-power-synth:
	@mkdir -p $(RELEASE_LOGS)
	@$(MAKE) --no-print-directory power-synth > $(RELEASE_LOGS)/$@.log 2>&1 || { tail -20 $(RELEASE_LOGS)/$@.log; exit 1; }

release-build-1.0: release-power-synth
	@mkdir -p $(RELEASE_LOGS) && rm -f $(RELEASE_LOGS)/$@.log
	@$(call chain_run,$@,final views eco-views power-views power-checks)

release-build-1.3:
	@mkdir -p $(RELEASE_LOGS) && rm -f $(RELEASE_LOGS)/$@.log
	@$(call chain_run,$@,fast-views overflow-sim)

release-build-1.4:
	@mkdir -p $(RELEASE_LOGS) && rm -f $(RELEASE_LOGS)/$@.log
	@$(call chain_run,$@,ram128-views)

release-build-1.5: release-power-synth
	@mkdir -p $(RELEASE_LOGS) && rm -f $(RELEASE_LOGS)/$@.log
	@$(call chain_run,$@,area-views metal-views respin-views)

release-signoff-a:
	@mkdir -p $(RELEASE_LOGS) && rm -f $(RELEASE_LOGS)/$@.log
	@$(call chain_run,$@,signoff-1.0 eco-signoff fast-signoff ram128-signoff $(LAYOUT_CHECKS) eco-checks fast-pin-check fast-checks)

release-signoff-b:
	@mkdir -p $(RELEASE_LOGS) && rm -f $(RELEASE_LOGS)/$@.log
	@$(call chain_run,$@,power-signoff area-signoff metal-signoff respin-signoff area-checks metal-checks respin-checks ram128-checks)

signoff-1.0: final views
	signoff run signoff/eqf.toml --out $(SIGNOFF_OUT)

# The released layouts rebuild byte for byte, as their records give them
release-checksums: runs/release_checksums.txt
	@grep -v '^#' runs/release_checksums.txt | sha256sum --check --strict -

# ============================================================================
# Continuous integration
# ============================================================================

ci:
	bash scripts/ci_steps.sh

# ============================================================================
# Cleaning
# ============================================================================

clean:
	rm -rf $(CLEAN_DIRS)

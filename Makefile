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
include scripts/fix_bench.mk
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

# make signoff is the release run of releases 1.8, 1.3 and 1.4. Its first
# step builds the layouts side by side: release 1.7's, the frozen start of
# release 1.8, and release 1.2's with the layouts of 1.0 and 1.1 that it
# starts from, the frozen start of releases 1.3 and 1.4, and the patched
# copies, synthesis, layouts and views of releases 1.8, 1.3 and 1.4. The
# three sign-offs then run one after another, with no other step beside
# them. The own checks, the benches of releases 1.3 and 1.4 on their RTL
# with and without the mends, the long overflow runs and the overflow run on
# the mutant of the clear hand-off follow. Every step runs, and the run
# fails if any of them failed. The log is build/release/release.log, with
# the start of each step in seconds of the whole run. The final DEFs are
# then held against their release records.
#
# The ECO layouts of releases 1.1 and 1.6 and the layouts that start from
# them are rebuilt and signed off, with releases 1.0 to 1.7 as they were
# first released, by make signoff at commit 06ba045. Their make rules,
# scripts and patches stay in the tree, outside this run and CI.
RELEASE_LOGS    := build/release
RELEASE_JOBS    := 4
RELEASE_LAYOUTS := respin-layout power-layout fix-views fast-views ram128-views
RELEASE_STEPS   := release-layouts fix-signoff fast-signoff ram128-signoff release-checks \
                   fast-bench ram128-bench fast-bench-unmended ram128-bench-unmended release-overflow \
                   fix-overflow-mutant
RELEASE_CHECKS  := fix-checks fast-checks ram128-checks
RELEASE_OVERFLOW := fix-overflow-sim fast-overflow-sim ram128-overflow-sim
RELEASE_BUILT   := build/pnr/10_leakage.def build/eco/pnr/6_fill.def build/power/pnr/10_leakage.def \
                   build/fast/pnr/10_leakage.def build/ram128/pnr/10_leakage.def \
                   build/respin/pnr/10_leakage.def build/fix/pnr/10_leakage.def

.PHONY: release release-layouts release-checks release-overflow

signoff:
	@mkdir -p $(RELEASE_LOGS)
	@status=0; \
	export RELEASE_START=$$(date +%s); \
	$(MAKE) --no-print-directory release || status=1; \
	echo "== release: $$(tail -1 $(RELEASE_LOGS)/release.log)"; \
	grep -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)|^step failed' $(RELEASE_LOGS)/release.log; \
	$(MAKE) --no-print-directory release-checksums || status=1; \
	exit $$status

release:
	@mkdir -p $(RELEASE_LOGS) && rm -f $(RELEASE_LOGS)/$@.log
	@start=$$(date +%s); status=0; \
	for step in $(RELEASE_STEPS); do \
	    echo "=== $$step at $$(( $$(date +%s) - $${RELEASE_START:-$$start} )) s" >> $(RELEASE_LOGS)/$@.log; \
	    $(MAKE) --no-print-directory $$step >> $(RELEASE_LOGS)/$@.log 2>&1 \
	      || { status=1; echo "step failed: $$step" >> $(RELEASE_LOGS)/$@.log; }; \
	done; \
	echo "$@: status $$status after $$(( $$(date +%s) - start )) s" >> $(RELEASE_LOGS)/$@.log; \
	exit $$status

# Steps whose parts run side by side, each part with its own log. The
# layouts pin their thread count, so they repeat byte for byte.
define release_parallel
	@mkdir -p $(RELEASE_LOGS)
	@$(MAKE) --no-print-directory -j $(RELEASE_JOBS) $(addprefix release-part-,$(1))
endef

release-layouts:
	$(call release_parallel,$(RELEASE_LAYOUTS))

release-checks:
	$(call release_parallel,$(RELEASE_CHECKS))

release-overflow:
	$(call release_parallel,$(RELEASE_OVERFLOW))

release-part-%:
	@$(MAKE) --no-print-directory -j 1 $* > $(RELEASE_LOGS)/$*.log 2>&1 \
	  && echo "$*: done, log $(RELEASE_LOGS)/$*.log" \
	  || { tail -20 $(RELEASE_LOGS)/$*.log; echo "$*: failed, log $(RELEASE_LOGS)/$*.log"; exit 1; }

signoff-1.0: final views
	signoff run signoff/eqf.toml --out $(SIGNOFF_OUT)

# The layouts of this run rebuild byte for byte, as their records give them
release-checksums: runs/release_checksums.txt
	@mkdir -p $(RELEASE_LOGS)
	@grep -v '^#' runs/release_checksums.txt | grep -F $(addprefix -e ,$(RELEASE_BUILT)) > $(RELEASE_LOGS)/checksums.txt
	@test $$(wc -l < $(RELEASE_LOGS)/checksums.txt) -eq $(words $(RELEASE_BUILT)) \
	  || { echo "release-checksums: runs/release_checksums.txt lacks a line for $(RELEASE_BUILT)"; exit 1; }
	@sha256sum --check --strict $(RELEASE_LOGS)/checksums.txt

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

# ----------------------------------------------------------------------------
# metal.mk  Release 1.6, metal-only ECO on release 1.5
# ----------------------------------------------------------------------------

# Release 1.6 is release 1.5 with STATUS.LAST_FAULT. Its RTL, bench and any
# model change are patches in eco/ applied to a copy of the tree after those
# of release 1.2, and its layout is a metal-only ECO on the final database of
# release 1.5, made with spare cells alone.
METAL_DIR          ?= build/metal
METAL_SRC          := $(METAL_DIR)/src
METAL_RTL_PATCH    ?= eco/last_fault_rtl.patch
METAL_BENCH_PATCH  ?= eco/last_fault_bench.patch
METAL_MODEL_PATCH  ?= $(wildcard eco/last_fault_model.patch)
METAL_PATCHES       = $(POWER_PATCHES) $(METAL_RTL_PATCH) $(wildcard $(METAL_BENCH_PATCH)) $(METAL_MODEL_PATCH)
METAL_SYNTH        := $(METAL_SRC)/build/synth/eqf.v
METAL_FROZEN_SYNTH := $(POWER_SYNTH)

CLEAN_DIRS         += build/metal

.PHONY: metal-src metal-synth

# ============================================================================
# Patched copy of the tree
# ============================================================================

# Made anew only when a hashed committed file or a patch changes
METAL_UNHASHED := ^(doc|runs|views|eco/views|power/views|fast/views|ram128/views|area/views|metal/views|signoff|\.ci)/|^README

$(METAL_SRC)/tree.sha256: FORCE
	@mkdir -p $(METAL_DIR)
	@{ $(ECO_FILES) | grep -zEv '$(METAL_UNHASHED)' | xargs -0 sha256sum; echo "patches $(METAL_PATCHES)"; } \
	    > $(METAL_DIR)/tree.sha256.new.$$$$; \
	new=$(METAL_DIR)/tree.sha256.new.$$$$; \
	if cmp -s $$new $@; then rm $$new; else \
	  rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC) && \
	  $(ECO_FILES) | rsync -a --from0 --files-from=- ./ $(METAL_SRC)/ && \
	  for patch in $(METAL_PATCHES); do \
	    patch -d $(METAL_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	  done && \
	  (cd $(METAL_SRC) && python3 tests/gen_cases.py > gen_cases.log) && \
	  echo "metal-src: $(METAL_SRC) patched with $(METAL_PATCHES) and its cases written" && \
	  mv $$new $@; fi

metal-src: $(METAL_SRC)/tree.sha256

# ============================================================================
# Synthesis of the patched copy
# ============================================================================

$(METAL_SYNTH): $(METAL_SRC)/tree.sha256
	$(MAKE) --no-print-directory -C $(METAL_SRC) synth
	@touch $@

metal-synth: $(METAL_SYNTH)

# ============================================================================
# Cone proof of the netlist patch
# ============================================================================

METAL_START       := build/area/pnr/10_leakage
METAL_PATCH_FILE  := eco/last_fault_netlist.txt
METAL_ENDPOINTS   := hrdata[9]

# The patch on the released layout's netlist against the resynthesized
# patched design, on the cone of each changed endpoint with the registers
# as cut points
metal-cone-proof: scripts/eco_cone_proof.py $(METAL_PATCH_FILE) $(METAL_START).v $(METAL_SYNTH)
	cd scripts && python3 eco_cone_proof.py ../$(METAL_START).v ../$(METAL_PATCH_FILE) ../$(METAL_SYNTH) \
	    $(addprefix --endpoint ,$(METAL_ENDPOINTS)) --liberty $(ECO_LIBERTY)

# The same proof on the layout without the patch must fail
metal-cone-proof-bad: scripts/eco_cone_proof.py $(METAL_START).v $(METAL_SYNTH)
	@mkdir -p $(METAL_DIR)
	@grep -v '^\(spare\|break\|connect\)' $(METAL_PATCH_FILE) > $(METAL_DIR)/empty_patch.txt
	@! (cd scripts && python3 eco_cone_proof.py ../$(METAL_START).v ../$(METAL_DIR)/empty_patch.txt ../$(METAL_SYNTH) \
	    $(addprefix --endpoint ,$(METAL_ENDPOINTS)) --liberty $(ECO_LIBERTY)) \
	  || { echo "metal-cone-proof-bad: the proof passed the unpatched layout"; exit 1; }
	@echo "metal-cone-proof-bad: the proof failed on the unpatched layout, as it must"

# ============================================================================
# Layout stages
# ============================================================================

METAL_PNR_DIR     ?= $(METAL_DIR)/pnr
METAL_VIEWS_DIR   := $(METAL_DIR)/views
METAL_CHECK_DIR   := $(METAL_DIR)/checks
METAL_FINAL_STAGE := 3_repair
METAL_SIGNOFF_OUT := build/signoff/eqf-metal

METAL_SHARED := flow/config.tcl flow/common.tcl metal/config.tcl metal/common.tcl
METAL_ENV     = BUILD_DIR=$(METAL_PNR_DIR) START_ODB=$(METAL_START).odb ECO_PATCH=$(METAL_PATCH_FILE) \
                SDC=$(PNR_SDC) SHIFT_SDC=$(PNR_SHIFT_SDC) FLOW_SETTINGS="$(AREA_SETTINGS)" \
                PIN_ORDER_DEF=$(FAST_PIN_FILE)

# $(1) stage, $(2) script, $(3) inputs besides the script and the shared
# files. Stages rerun on a change of content.
define metal_stage
$(METAL_PNR_DIR)/$(1).inputs: metal/$(2) $(METAL_SHARED) $(3) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; sha256sum metal/$(2) $(METAL_SHARED) $(3) > $$$$new; \
	  cmp -s $$$$new $$@ && rm $$$$new || mv $$$$new $$@

$(METAL_PNR_DIR)/$(1).odb: $(METAL_PNR_DIR)/$(1).inputs
	@mkdir -p $(METAL_PNR_DIR)/logs
	@start=$$$$(date +%s); \
	$$(METAL_ENV) $$(PNR_TOOL) -log $(METAL_PNR_DIR)/logs/$(1).log metal/$(2) > /dev/null 2>&1; \
	status=$$$$?; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(METAL_PNR_DIR)/logs/$(1).log; \
	grep -E '^eco:|^metric (cells|setup_SS|hold_FF)|FLOW-FAIL|^\[ERROR' $(METAL_PNR_DIR)/logs/$(1).log; \
	test $$$$status -eq 0 && test -s $$@
endef

$(eval $(call metal_stage,1_patch,patch.tcl,$(METAL_START).odb $(METAL_PATCH_FILE)))
$(eval $(call metal_stage,2_route,route.tcl,$(METAL_PNR_DIR)/1_patch.odb))
$(eval $(call metal_stage,3_repair,repair.tcl,$(METAL_PNR_DIR)/2_route.odb))

$(METAL_PNR_DIR)/3_repair.def $(METAL_PNR_DIR)/3_repair.v $(METAL_PNR_DIR)/3_repair.spef: $(METAL_PNR_DIR)/3_repair.odb

metal-layout: metal-cone-proof $(METAL_PNR_DIR)/$(METAL_FINAL_STAGE).odb

.PHONY: metal-cone-proof metal-cone-proof-bad metal-layout

# ============================================================================
# GDS, views and picture
# ============================================================================

# The flow's GDS and view rules serve, pointed at the ECO's folders
METAL_MAKE := $(MAKE) --no-print-directory PNR_DIR=$(METAL_PNR_DIR) PNR_FINAL_STAGE=$(METAL_FINAL_STAGE) \
              SCAN_CHAIN_REPORT=$(AREA_PNR_DIR)/reports/7_scan_chains.rpt \
              VIEWS_DIR=$(METAL_VIEWS_DIR) FLOW_SETTINGS="$(AREA_SETTINGS)" PIN_ORDER_DEF=$(FAST_PIN_FILE)

metal-gds: metal-layout
	$(METAL_MAKE) gds

metal-views: metal-gds
	$(METAL_MAKE) views REFERENCE_NETLIST=$(METAL_VIEWS_DIR)/eqf_top.v

# Copies the checked text views into metal/views/, byte for byte
metal-views-update: metal-views
	@mkdir -p metal/views
	@for view in $(VIEWS_COMMITTED); do cp $(METAL_VIEWS_DIR)/$$view metal/views/$$view || exit 1; done
	@echo "metal-views-update: $(words $(VIEWS_COMMITTED)) views copied into metal/views/"

# ============================================================================
# Sign-off and own checks
# ============================================================================

# Release 1.5's final database is the frozen start, so it is built first
metal-signoff: metal-views area-layout $(METAL_SYNTH)
	signoff run signoff/eqf_metal.toml --out $(METAL_SIGNOFF_OUT)

.PHONY: metal-gds metal-views metal-views-update metal-signoff

# The own checks of release 1.5 on the ECO layout. The spare check reads the
# patch's used spares and the dont_touch record of the last stage.
METAL_CHECK_ENV = PNR_DIR=$(METAL_PNR_DIR) CHECK_DIR=$(METAL_CHECK_DIR) \
                  FINAL_DEF=$(METAL_PNR_DIR)/$(METAL_FINAL_STAGE).def \
                  FLOORPLAN_DEF=$(AREA_PNR_DIR)/3_pdn.def SYNTH_NETLIST=$(METAL_SYNTH) \
                  CHAIN_REPORT=$(AREA_PNR_DIR)/reports/7_scan_chains.rpt $(AREA_OUTLINE) \
                  SPARE_RECORD=$(AREA_PNR_DIR)/reports/6_spares.rpt SPARE_USED=$(METAL_PATCH_FILE) \
                  SPARE_DONT_TOUCH=$(METAL_PNR_DIR)/reports/$(METAL_FINAL_STAGE)_dont_touch.rpt \
                  RESET_RTL="$(addprefix $(METAL_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))"

METAL_OWN_CHECKS := scan-sim reset-sim vt-report vt-paths utilization clock-report clock-tree clock-gating \
                    spare-check spare-check-bad-used

metal-checks: metal-layout $(METAL_SYNTH)
	@status=0; \
	for check in $(METAL_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(METAL_CHECK_ENV) || status=1; \
	done; \
	$(MAKE) --no-print-directory metal-check-floorplan || status=1; \
	python3 scripts/hold_split.py $(METAL_PNR_DIR)/$(METAL_FINAL_STAGE).v > $(METAL_CHECK_DIR)/hold_split.txt || status=1; \
	cat $(METAL_CHECK_DIR)/hold_split.txt; \
	exit $$status

metal-check-floorplan: scripts/check_floorplan.py
	FLOW_SETTINGS=$(AREA_SETTINGS) PIN_ORDER_DEF=$(AREA_PIN_ORDER) \
	    python3 scripts/check_floorplan.py --start $(AREA_PNR_DIR)/3_pdn.def \
	    --placed $(METAL_PNR_DIR)/$(METAL_FINAL_STAGE).def

.PHONY: metal-checks metal-check-floorplan

# Routed picture: the whole block with the ECO's region marked, beside that
# region with the touched nets alone and the used spares circled
METAL_PICTURE := doc/layout_routed_1.6.png

metal-picture: metal/picture.tcl $(METAL_PNR_DIR)/$(METAL_FINAL_STAGE).def
	@mkdir -p $(METAL_DIR)/picture
	DEF=$(METAL_PNR_DIR)/$(METAL_FINAL_STAGE).def IMAGE=$(abspath $(METAL_DIR))/picture/whole.png \
	    ZOOM_IMAGE=$(abspath $(METAL_DIR))/picture/region.png TOUCHED=$(METAL_PNR_DIR)/reports/1_patch_touched.txt \
	    CELLS="$$(awk '$$1 == "spare" { print $$2 }' $(METAL_PATCH_FILE))" \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit metal/picture.tcl > $(METAL_DIR)/picture/log.txt 2>&1 \
	    || { tail -20 $(METAL_DIR)/picture/log.txt; exit 1; }
	@awk '$$1 == "picture:" && $$2 == "die" { h = $$4 } \
	      $$1 == "picture:" && $$2 == "region" { x1 = $$3; y1 = $$4; x2 = $$5; y2 = $$6 } \
	      $$1 == "picture:" && $$2 == "cell" { cells = cells sprintf(" -draw \\\"circle %.0f,%.0f %.0f,%.0f\\\"", \
	          (($$4 + $$6) / 2 - x1) / 0.025, (y2 - ($$5 + $$7) / 2) / 0.025, (($$4 + $$6) / 2 - x1) / 0.025 + 40, (y2 - ($$5 + $$7) / 2) / 0.025) } \
	      END { if (h == "" || x1 == "") exit 1; \
	            printf "whole=\"-draw \\\"rectangle %.0f,%.0f %.0f,%.0f\\\"\"\nregion=\"%s\"\n", x1 / 0.2, (h - y2) / 0.2, x2 / 0.2, (h - y1) / 0.2, cells }' \
	    $(METAL_DIR)/picture/log.txt > $(METAL_DIR)/picture/marks.sh
	. $(METAL_DIR)/picture/marks.sh && \
	  eval magick $(METAL_DIR)/picture/whole.png -fill none -stroke red -strokewidth 3 $$whole $(METAL_DIR)/picture/whole_marked.png && \
	  eval magick $(METAL_DIR)/picture/region.png -morphology Dilate Disk:3 -fill none -stroke red -strokewidth 6 $$region -resize x553 $(METAL_DIR)/picture/region_marked.png
	magick $(METAL_DIR)/picture/whole_marked.png $(METAL_DIR)/picture/region_marked.png -background white -splice 8x0 +append \
	    -colors 128 $(METAL_PICTURE)
	@test -s $(METAL_PICTURE) && echo "metal-picture: $(METAL_PICTURE)"

.PHONY: metal-picture

# Worst hold at FF and setup at SS through every signal net that the patch
# touched, on sign-off's parasitics of the ECO layout. The tie net carries
# no timed path.
metal-hold-touched: $(METAL_PNR_DIR)/$(METAL_FINAL_STAGE).def
	@mkdir -p $(METAL_DIR)/hold_touched
	@grep -v '^spare_.*_low$$' $(METAL_PNR_DIR)/reports/1_patch_touched.txt > $(METAL_DIR)/hold_touched/names.txt
	@$(MAKE) --no-print-directory hold-through HOLD_THROUGH_DIR=$(METAL_DIR)/hold_touched \
	    HOLD_THROUGH_DEF=$(METAL_PNR_DIR)/$(METAL_FINAL_STAGE).def \
	    HOLD_THROUGH_SPEF_FF=$(METAL_SIGNOFF_OUT)/parasitics/FF.spef \
	    HOLD_THROUGH_SPEF_SS=$(METAL_SIGNOFF_OUT)/parasitics/SS.spef \
	    HOLD_THROUGH_NAMES=$(METAL_DIR)/hold_touched/names.txt

.PHONY: metal-hold-touched

# ============================================================================
# Route trials that keep the released wiring
# ============================================================================

# Release 1.6's patch routed by metal/route_keep.tcl, one folder per trial
# under METAL_KEEP_DIR, each read against release 1.5's final DEF by mask.
# Release 1.6's folder and stages are not used. The aim trial must route
# clean and change no mask beyond METAL_KEEP_MASKS.
METAL_KEEP_DIR    ?= build/metal-keep
METAL_KEEP_TRIALS ?= MK1 MK2 MK3 MK4 MK5
METAL_KEEP_AIM    ?= MK5
METAL_KEEP_MASKS  := M1 V1 M2 V2 M3 V3 M4

MK1_SETTINGS := KEEP_MODE=incremental
MK2_SETTINGS := KEEP_MODE=incremental KEEP_LAYERS=M2-M4
MK3_SETTINGS := KEEP_MODE=incremental KEEP_LAYERS=M2-M4 KEEP_OWN_TOP=1
MK4_SETTINGS := KEEP_MODE=incremental KEEP_ROUTE_LAYERS=M2-M4
MK5_SETTINGS := KEEP_MODE=branch KEEP_LAYERS=M2-M4

CLEAN_DIRS += $(METAL_KEEP_DIR)
.PRECIOUS: $(METAL_KEEP_DIR)/%/2_route.inputs $(METAL_KEEP_DIR)/%/2_route.def
METAL_KEEP_PROCS := tools/metal_keep.tcl
METAL_KEEP_ENV    = $(filter-out BUILD_DIR=%,$(METAL_ENV)) KEEP_TOOL_PROCS=$(METAL_KEEP_PROCS)

$(METAL_KEEP_DIR)/%/2_route.inputs: metal/route_keep.tcl $(METAL_KEEP_PROCS) $(METAL_SHARED) FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum metal/route_keep.tcl $(METAL_KEEP_PROCS) $(METAL_SHARED) $(METAL_KEEP_DIR)/1_patch.odb; \
	    echo "settings $($*_SETTINGS)"; } > $$new; \
	  cmp -s $$new $@ && rm $$new || mv $$new $@

# A trial that the router leaves with violations still writes its DEF, which
# is read like the others. Its status file says whether the stage passed.
$(METAL_KEEP_DIR)/%/2_route.def: $(METAL_KEEP_DIR)/%/2_route.inputs
	@mkdir -p $(@D)/logs
	@rm -f $@ $(@D)/2_route.status
	@start=$$(date +%s); \
	$(METAL_KEEP_ENV) BUILD_DIR=$(@D) PATCH_DIR=$(METAL_KEEP_DIR) $($*_SETTINGS) \
	    $(PNR_TOOL) -log $(@D)/logs/2_route.log metal/route_keep.tcl > /dev/null 2>&1; \
	status=$$?; \
	echo "$*: $$(( $$(date +%s) - start )) s" | tee -a $(@D)/logs/2_route.log; \
	grep -E '^eco:|DRT-9675|FLOW-FAIL|^\[ERROR' $(@D)/logs/2_route.log; \
	if test $$status -eq 0 && test -s $(@D)/2_route.odb; then echo pass > $(@D)/2_route.status; \
	else echo fail > $(@D)/2_route.status; fi; \
	test -s $@

# The reading's limit is the aim. Its status file holds the exit status,
# since a trial that misses the aim is still a result.
$(METAL_KEEP_DIR)/%/layers.txt: $(METAL_KEEP_DIR)/%/2_route.def scripts/layer_diff.py
	@klayout -zz -r scripts/layer_diff.py -rd reference=$(METAL_START).def -rd result=$< -rd top=eqf_top \
	    -rd tech_file=$(ASAP7_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" \
	    -rd allowed="$(METAL_KEEP_MASKS)" > $@.log 2>&1; \
	status=$$?; echo $$status > $(@D)/layers.status; \
	grep -E '^(layers|LAYERS-FAIL):' $@.log > $@; \
	grep -q '^layers: .* kept:' $@ || { tail -5 $@.log; exit 1; }

# Touched nets' slew and slack, by the release's repair stage on the trial
metal-keep-repair-%: $(METAL_KEEP_DIR)/%/2_route.def
	@test "$$(cat $(METAL_KEEP_DIR)/$*/2_route.status)" = pass \
	  || { echo "metal-keep: $* did not route clean, so its timing is not read"; exit 1; }
	@$(METAL_KEEP_ENV) BUILD_DIR=$(METAL_KEEP_DIR)/$* \
	    $(PNR_TOOL) -log $(METAL_KEEP_DIR)/$*/logs/3_repair.log metal/repair.tcl > /dev/null 2>&1; \
	status=$$?; \
	grep -E '^eco:|FLOW-FAIL|^\[ERROR' $(METAL_KEEP_DIR)/$*/logs/3_repair.log; \
	cat $(METAL_KEEP_DIR)/$*/reports/3_repair_touched.rpt; \
	exit $$status

# The aim trial fails the target when it leaves violations or changes a
# mask beyond the aim, through the layer reading's own limit
metal-route-keep-trial: $(METAL_START).def
	@$(MAKE) --no-print-directory METAL_PNR_DIR=$(METAL_KEEP_DIR) $(METAL_KEEP_DIR)/1_patch.odb
	@for trial in $(METAL_KEEP_TRIALS); do \
	  $(MAKE) --no-print-directory $(METAL_KEEP_DIR)/$$trial/layers.txt || exit 1; \
	done
	@for trial in $(METAL_KEEP_TRIALS); do \
	  echo "$$trial: route $$(cat $(METAL_KEEP_DIR)/$$trial/2_route.status), $$(grep -h '^eco: .*router violations' \
	    $(METAL_KEEP_DIR)/$$trial/logs/2_route.log | sed 's/^eco: //'); $$(grep -h ' changed:' \
	    $(METAL_KEEP_DIR)/$$trial/layers.txt | sed 's/^layers: //')"; \
	done
	@test "$$(cat $(METAL_KEEP_DIR)/$(METAL_KEEP_AIM)/2_route.status)" = pass \
	  || { echo "metal-route-keep-trial: $(METAL_KEEP_AIM) left router violations"; exit 1; }
	@tail -1 $(METAL_KEEP_DIR)/$(METAL_KEEP_AIM)/layers.txt; \
	  test "$$(cat $(METAL_KEEP_DIR)/$(METAL_KEEP_AIM)/layers.status)" = 0
	@$(MAKE) --no-print-directory metal-keep-repair-$(METAL_KEEP_AIM)

.PHONY: metal-route-keep-trial

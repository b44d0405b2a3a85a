# ----------------------------------------------------------------------------
# ram128.mk  Release 1.4, three 256x128 SRAMs on the same abstract
# ----------------------------------------------------------------------------

# Release 1.4 is the 1.1 design with its line buffer in three 256x128 SRAMs,
# built through the whole flow from synthesis in a patched copy of the tree
# of its own, with its own constraints and the settings of ram128/flow.tcl.
# Its RTL patch comes after those of 1.1, and then release 1.8's RTL mends
# and its bench, as release 1.3 takes them.
RAM128_DIR         ?= build/ram128
RAM128_SRC         := $(RAM128_DIR)/src
RAM128_RTL_PATCHES := $(sort $(wildcard ram128/*.patch))
RAM128_PATCHES      = $(ECO_PATCHES) $(RAM128_RTL_PATCHES) $(GRADE_PATCHES)
RAM128_SETTINGS    := ram128/flow.tcl
RAM128_SDC         := constraints/eqf_ram128_func.sdc
RAM128_SHIFT_SDC   := constraints/eqf_ram128_shift.sdc
RAM128_SRAM        := fakeram_256x128
RAM128_SRAM_MODEL  := ram128/models/fakeram_256x128_model.v
RAM128_PNR_DIR     ?= $(RAM128_DIR)/pnr
RAM128_VIEWS_DIR   := $(RAM128_DIR)/views
RAM128_CHECK_DIR   := $(RAM128_DIR)/checks
RAM128_FINAL_STAGE := 10_leakage
RAM128_SIGNOFF_OUT := build/signoff/eqf-ram128
RAM128_SYNTH       := $(RAM128_SRC)/build/synth/eqf.v

# The pins of the released 1.2 abstract, as release 1.3 takes them
RAM128_PIN_FILE    := $(FAST_PIN_FILE)
RAM128_PIN_SOURCE  := $(FAST_PIN_SOURCE)

# Candidate floorplans of the reading are laid out to placement beside the
# chosen one, each with a settings file of its own
RAM128_CANDIDATE   ?=

CLEAN_DIRS         += $(RAM128_DIR)

.PHONY: ram128-src ram128-synth ram128-place ram128-cts ram128-route ram128-layout ram128-gds \
        ram128-views ram128-views-update ram128-signoff ram128-checks ram128-check-floorplan \
        ram128-picture ram128-placed-picture ram128-stage-report ram128-candidate

# ============================================================================
# Patched copy of the tree
# ============================================================================

# Made anew only when a hashed committed file or the list of patches changes
RAM128_UNHASHED  = $(METAL_UNHASHED)|^(respin|fix)/views/

$(RAM128_SRC)/tree.sha256: FORCE
	@mkdir -p $(RAM128_DIR)
	@{ $(ECO_FILES) | grep -zEv '$(RAM128_UNHASHED)' | xargs -0 sha256sum; echo "patches $(RAM128_PATCHES)"; } \
	    > $(RAM128_DIR)/tree.sha256.new.$$$$; \
	new=$(RAM128_DIR)/tree.sha256.new.$$$$; \
	if cmp -s $$new $@; then rm $$new; else \
	  rm -rf $(RAM128_SRC) && mkdir -p $(RAM128_SRC) && \
	  $(ECO_FILES) | rsync -a --from0 --files-from=- ./ $(RAM128_SRC)/ && \
	  for patch in $(RAM128_PATCHES); do \
	    patch -d $(RAM128_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	  done && \
	  (cd $(RAM128_SRC) && python3 tests/gen_cases.py > gen_cases.log) && \
	  echo "ram128-src: $(RAM128_SRC) patched with $(RAM128_PATCHES) and its cases written" && \
	  mv $$new $@; fi

ram128-src: $(RAM128_SRC)/tree.sha256

# ============================================================================
# Synthesis and layout in the copy
# ============================================================================

# Every call into the copy names the SRAM and the synthesis settings, since
# any of its rules may remake the netlist
RAM128_SYNTH_MAKE = $(MAKE) --no-print-directory -C $(RAM128_SRC) SRAM_MASTER=$(RAM128_SRAM) \
                    SRAM_MODEL=$(RAM128_SRAM_MODEL) SYNTH_SDC=$(RAM128_SDC)
RAM128_MAKE = $(RAM128_SYNTH_MAKE) PNR_DIR=$(abspath $(RAM128_PNR_DIR)) VIEWS_DIR=../views \
              FLOW_SETTINGS=$(RAM128_SETTINGS) PIN_SOURCE_DEF=$(abspath $(RAM128_PIN_FILE)) \
              PNR_SDC=$(RAM128_SDC) PNR_SHIFT_SDC=$(RAM128_SHIFT_SDC)

$(RAM128_SYNTH): $(RAM128_SRC)/tree.sha256
	$(RAM128_SYNTH_MAKE) synth
	@touch $@

ram128-synth: $(RAM128_SYNTH)

ram128-place: $(RAM128_SYNTH) $(RAM128_PIN_FILE)
	$(RAM128_MAKE) detail

ram128-cts: $(RAM128_SYNTH) $(RAM128_PIN_FILE)
	$(RAM128_MAKE) cts

ram128-route: $(RAM128_SYNTH) $(RAM128_PIN_FILE)
	$(RAM128_MAKE) route

ram128-layout: $(RAM128_SYNTH) $(RAM128_PIN_FILE)
	$(RAM128_MAKE) leakage

ram128-gds: ram128-layout
	$(RAM128_MAKE) gds PNR_FINAL_STAGE=$(RAM128_FINAL_STAGE)

# The hand-off constraints take their reference registers in the timer
# alone, as their check does
ram128-views: ram128-gds
	$(RAM128_MAKE) views PNR_FINAL_STAGE=$(RAM128_FINAL_STAGE) REFERENCE_NETLIST=../views/eqf_top.v

ram128-placed-picture: ram128-place
	$(RAM128_MAKE) picture

ram128-picture: ram128-layout
	$(RAM128_MAKE) picture-routed PNR_FINAL_STAGE=$(RAM128_FINAL_STAGE)

# A candidate floorplan of the reading, placed in a folder of its own with
# its own settings file read after the derivative's
ram128-candidate: $(RAM128_SYNTH) $(RAM128_PIN_FILE)
	@test -n "$(RAM128_CANDIDATE)" || { echo "ram128-candidate: RAM128_CANDIDATE names no settings file"; exit 1; }
	$(RAM128_SYNTH_MAKE) detail picture \
	    PNR_DIR=$(abspath $(RAM128_DIR)/candidates/$(basename $(notdir $(RAM128_CANDIDATE)))) \
	    FLOW_SETTINGS="$(RAM128_SETTINGS) $(RAM128_CANDIDATE)" PIN_SOURCE_DEF=$(abspath $(RAM128_PIN_FILE)) \
	    PNR_SDC=$(RAM128_SDC) PNR_SHIFT_SDC=$(RAM128_SHIFT_SDC)

# Copies the checked text views into ram128/views/, byte for byte
ram128-views-update: ram128-views
	@mkdir -p ram128/views
	@for view in $(VIEWS_COMMITTED); do cp $(RAM128_VIEWS_DIR)/$$view ram128/views/$$view || exit 1; done
	@echo "ram128-views-update: $(words $(VIEWS_COMMITTED)) views copied into ram128/views/"

# Workload power of one stage, on an activity file given by RAM128_ACTIVITY
RAM128_ACTIVITY ?=

ram128-stage-report: $(RAM128_SYNTH)
	$(RAM128_MAKE) power-report POWER_STAGE=$(POWER_STAGE) POWER_ACTIVITY=$(abspath $(RAM128_ACTIVITY))

# ============================================================================
# Sign-off and own checks
# ============================================================================

RAM128_CHECK_ENV := SRAM_MASTER=$(RAM128_SRAM) SRAM_MODEL=$(RAM128_SRAM_MODEL) PNR_DIR=$(RAM128_PNR_DIR) CHECK_DIR=$(RAM128_CHECK_DIR) \
                    FINAL_DEF=$(RAM128_PNR_DIR)/$(RAM128_FINAL_STAGE).def CHECK_SDC=$(RAM128_SDC) \
                    OUTLINE_DEF=$(RAM128_PIN_SOURCE) \
                    FLOORPLAN_DEF=$(RAM128_PNR_DIR)/3_pdn.def SYNTH_NETLIST=$(RAM128_SYNTH) \
                    RESET_RTL="$(shell python3 -c 'import json; print(" ".join(json.load(open("ram128/design.json"))["files"]))')"

RAM128_OWN_CHECKS := scan-sim reset-sim vt-report vt-paths utilization clock-report clock-tree clock-gating

# Release 1.2's layout is the frozen start, so it is built first
ram128-signoff: ram128-views $(RAM128_PIN_SOURCE)
	signoff run signoff/eqf_ram128.toml --out $(RAM128_SIGNOFF_OUT)

ram128-checks: ram128-layout
	@status=0; \
	for check in $(RAM128_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(RAM128_CHECK_ENV) || status=1; \
	done; \
	$(MAKE) --no-print-directory ram128-check-floorplan || status=1; \
	$(MAKE) --no-print-directory lockstep || status=1; \
	exit $$status

# Floorplan and scan targets of the 1.4 layout against its own floorplan and
# settings, on the final stage or, as in CI, on the placed one
RAM128_CHECK_STAGE ?= $(RAM128_FINAL_STAGE)

ram128-check-floorplan: scripts/check_floorplan.py
	SRAM_MASTER=$(RAM128_SRAM) FLOW_SETTINGS=$(RAM128_SETTINGS) PIN_SOURCE_DEF=$(RAM128_PIN_FILE) \
	    python3 scripts/check_floorplan.py --start $(RAM128_PNR_DIR)/3_pdn.def \
	    --placed $(RAM128_PNR_DIR)/$(RAM128_CHECK_STAGE).def

# ============================================================================
# Floorplan reading
# ============================================================================

# Each candidate placed, then read on its global routes (congestion, wire
# length of the SRAM interfaces and the pixel inputs, setup at SS) and drawn
# with the placement's routing demand. The three pictures side by side, the
# placement above the demand, go to the reading record.
RAM128_CANDIDATES := west_edge north_channel south_channel
RAM128_READING_PICTURE := doc/ram128_candidates.png

.PHONY: ram128-floorplan-reading

ram128-floorplan-reading: $(RAM128_SYNTH) $(RAM128_PIN_FILE)
	@for candidate in $(RAM128_CANDIDATES); do \
	  $(MAKE) --no-print-directory ram128-candidate RAM128_CANDIDATE=ram128/candidates/$$candidate.tcl || exit 1; \
	done
	@for candidate in $(RAM128_CANDIDATES); do \
	  dir=$(abspath $(RAM128_DIR))/candidates/$$candidate; \
	  settings="$(RAM128_SETTINGS) ram128/candidates/$$candidate.tcl"; \
	  (cd $(RAM128_SRC) && BUILD_DIR=$$dir SDC=$(RAM128_SDC) SHIFT_SDC=$(RAM128_SHIFT_SDC) FLOW_SETTINGS="$$settings" \
	     SRAM_MASTER=$(RAM128_SRAM) PIN_SOURCE_DEF=$(abspath $(RAM128_PIN_FILE)) \
	     laypnr -exit -no_splash -threads 4 $(abspath scripts/floorplan_reading.tcl) > $$dir/logs/reading.log 2>&1 \
	   && FLOW_SETTINGS="$$settings" SRAM_MASTER=$(RAM128_SRAM) PIN_SOURCE_DEF=$(abspath $(RAM128_PIN_FILE)) \
	     DEF=$$dir/6_detail.def IMAGE=$$dir/congestion_full.png QT_QPA_PLATFORM=offscreen \
	     openroad -no_splash -exit $(abspath scripts/congestion_picture.tcl) > $$dir/logs/congestion.log 2>&1) \
	  || { tail -20 $$dir/logs/reading.log; exit 1; }; \
	  magick $$dir/layout_full.png -resize 500x $$dir/placed_small.png; \
	  magick $$dir/congestion_full.png -resize 500x $$dir/congestion_small.png; \
	  magick $$dir/placed_small.png $$dir/congestion_small.png -append $$dir/reading.png; \
	  echo "== $$candidate"; grep -E '^reading:|GRT-9011' $$dir/logs/reading.log; \
	  grep -A12 'Final congestion report' $$dir/logs/reading.log | grep '^Total'; \
	done
	magick $(foreach candidate,$(RAM128_CANDIDATES),$(RAM128_DIR)/candidates/$(candidate)/reading.png) \
	    +append -colors 64 $(RAM128_READING_PICTURE)

# ============================================================================
# Long overflow run
# ============================================================================

# The long overflow run on the copy's RTL and bench, with the derivative's
# SRAM model
.PHONY: ram128-overflow-sim

ram128-overflow-sim: ram128-src
	$(MAKE) --no-print-directory -C $(RAM128_SRC) overflow-sim SRAM_MODEL=$(RAM128_SRAM_MODEL)

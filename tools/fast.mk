# ----------------------------------------------------------------------------
# fast.mk  Release 1.3, the 1.2 GHz speed grade on the same abstract
# ----------------------------------------------------------------------------

# Release 1.3 is the 1.1 design at an 833 ps core period, synthesized anew
# and built through the whole flow in a patched copy of the tree of its own,
# with its own constraints and the settings of fast/flow.tcl. Its RTL
# patches, where it has any, come after those of 1.1, and then release 1.8's
# RTL mends and its bench, carried to release 1.1's bench. Release 1.4 takes
# the same two.
FAST_DIR         ?= build/fast
FAST_SRC         := $(FAST_DIR)/src
FAST_RTL_PATCHES := $(sort $(wildcard fast/*.patch))
GRADE_RTL_PATCH  ?= eco/fix_rtl.patch
GRADE_BENCH_PATCH := eco/fix_bench_grades.patch
GRADE_PATCHES     = $(GRADE_RTL_PATCH) $(GRADE_BENCH_PATCH)
FAST_PATCHES      = $(ECO_PATCHES) $(FAST_RTL_PATCHES) $(GRADE_PATCHES)
FAST_SETTINGS    := fast/flow.tcl
FAST_SDC         := constraints/eqf_fast_func.sdc
FAST_SHIFT_SDC   := constraints/eqf_fast_shift.sdc
FAST_SYNTH_VT    := R L
FAST_PNR_DIR     := $(FAST_DIR)/pnr
FAST_VIEWS_DIR   := $(FAST_DIR)/views
FAST_CHECK_DIR   := $(FAST_DIR)/checks
FAST_FINAL_STAGE := 10_leakage
FAST_SIGNOFF_OUT := build/signoff/eqf-fast
FAST_SYNTH       := $(FAST_SRC)/build/synth/eqf.v

# The pins of the released 1.2 abstract, written from its final DEF
FAST_PIN_FILE    := fast/released_pins.def
FAST_PIN_SOURCE  := build/power/pnr/10_leakage.def

CLEAN_DIRS       += $(FAST_DIR)

.PHONY: fast-src fast-synth fast-place fast-cts fast-route fast-layout fast-gds fast-views fast-views-update \
        fast-signoff fast-checks fast-check-floorplan fast-pin-file fast-pin-check fast-stage-report \
        fast-picture

# ============================================================================
# Patched copy of the tree
# ============================================================================

# Made anew only when a hashed committed file or the list of patches changes
FAST_UNHASHED  = $(METAL_UNHASHED)|^(respin|fix)/views/

$(FAST_SRC)/tree.sha256: FORCE
	@mkdir -p $(FAST_DIR)
	@{ $(ECO_FILES) | grep -zEv '$(FAST_UNHASHED)' | xargs -0 sha256sum; echo "patches $(FAST_PATCHES)"; } \
	    > $(FAST_DIR)/tree.sha256.new.$$$$; \
	new=$(FAST_DIR)/tree.sha256.new.$$$$; \
	if cmp -s $$new $@; then rm $$new; else \
	  rm -rf $(FAST_SRC) && mkdir -p $(FAST_SRC) && \
	  $(ECO_FILES) | rsync -a --from0 --files-from=- ./ $(FAST_SRC)/ && \
	  for patch in $(FAST_PATCHES); do \
	    patch -d $(FAST_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	  done && \
	  (cd $(FAST_SRC) && python3 tests/gen_cases.py > gen_cases.log) && \
	  echo "fast-src: $(FAST_SRC) patched with $(FAST_PATCHES) and its cases written" && \
	  mv $$new $@; fi

fast-src: $(FAST_SRC)/tree.sha256

# ============================================================================
# Synthesis and layout in the copy
# ============================================================================

# Synthesis targets the shorter period. The layout goes to folders beside
# the copy, so that a new copy keeps them.
# Every call into the copy names the synthesis settings, since any of its
# rules may remake the netlist.
FAST_SYNTH_MAKE = $(MAKE) --no-print-directory -C $(FAST_SRC) SYNTH_SDC=$(FAST_SDC) SYNTH_VT="$(FAST_SYNTH_VT)"
FAST_MAKE = $(FAST_SYNTH_MAKE) PNR_DIR=../pnr VIEWS_DIR=../views \
            FLOW_SETTINGS=$(FAST_SETTINGS) PIN_SOURCE_DEF=$(abspath $(FAST_PIN_FILE)) \
            PNR_SDC=$(FAST_SDC) PNR_SHIFT_SDC=$(FAST_SHIFT_SDC) PNR_GATE_SPLIT=1

$(FAST_SYNTH): $(FAST_SRC)/tree.sha256
	$(FAST_SYNTH_MAKE) synth
	@touch $@

fast-synth: $(FAST_SYNTH)

fast-place: $(FAST_SYNTH) $(FAST_PIN_FILE)
	$(FAST_MAKE) detail

fast-cts: $(FAST_SYNTH) $(FAST_PIN_FILE)
	$(FAST_MAKE) cts

fast-route: $(FAST_SYNTH) $(FAST_PIN_FILE)
	$(FAST_MAKE) route

fast-layout: $(FAST_SYNTH) $(FAST_PIN_FILE)
	$(FAST_MAKE) leakage

fast-gds: fast-layout
	$(FAST_MAKE) gds PNR_FINAL_STAGE=$(FAST_FINAL_STAGE)

fast-views: fast-gds
	$(FAST_MAKE) views PNR_FINAL_STAGE=$(FAST_FINAL_STAGE)

fast-picture: fast-layout
	$(FAST_MAKE) picture-routed PNR_FINAL_STAGE=$(FAST_FINAL_STAGE)

# Copies the checked text views into fast/views/, byte for byte
fast-views-update: fast-views
	@mkdir -p fast/views
	@for view in $(VIEWS_COMMITTED); do cp $(FAST_VIEWS_DIR)/$$view fast/views/$$view || exit 1; done
	@echo "fast-views-update: $(words $(VIEWS_COMMITTED)) views copied into fast/views/"

# Workload power of one stage, on an activity file given by FAST_ACTIVITY
FAST_ACTIVITY ?=

fast-stage-report: $(FAST_SYNTH)
	$(FAST_MAKE) power-report POWER_STAGE=$(POWER_STAGE) POWER_ACTIVITY=$(abspath $(FAST_ACTIVITY))

# ============================================================================
# Pins of the released abstract
# ============================================================================

# The committed pin file is written from the released 1.2 DEF, and must
# equal what the rebuilt DEF gives
fast-pin-file: scripts/pin_file.py $(FAST_PIN_SOURCE)
	python3 scripts/pin_file.py $(FAST_PIN_SOURCE) $(FAST_PIN_FILE) --release 1.2

fast-pin-check: scripts/pin_file.py $(FAST_PIN_SOURCE)
	@mkdir -p $(FAST_DIR)
	@python3 scripts/pin_file.py $(FAST_PIN_SOURCE) $(FAST_DIR)/released_pins.def --release 1.2
	@cmp $(FAST_DIR)/released_pins.def $(FAST_PIN_FILE) \
	  && echo "fast-pin-check: $(FAST_PIN_FILE) equals the pins of $(FAST_PIN_SOURCE)"

# ============================================================================
# Sign-off and own checks
# ============================================================================

FAST_CHECK_ENV := PNR_DIR=$(FAST_PNR_DIR) CHECK_DIR=$(FAST_CHECK_DIR) \
                  FINAL_DEF=$(FAST_PNR_DIR)/$(FAST_FINAL_STAGE).def CHECK_SDC=$(FAST_SDC) \
                  OUTLINE_DEF=$(FAST_PIN_SOURCE) \
                  FLOORPLAN_DEF=$(FAST_PNR_DIR)/3_pdn.def SYNTH_NETLIST=$(FAST_SYNTH) \
                  RESET_RTL="$(addprefix $(FAST_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))"

FAST_OWN_CHECKS := scan-sim reset-sim vt-report vt-paths utilization clock-report clock-tree clock-gating

# Release 1.2's layout is the frozen start, so it is built first
fast-signoff: fast-views $(FAST_PIN_SOURCE)
	signoff run signoff/eqf_fast.toml --out $(FAST_SIGNOFF_OUT)

fast-checks: fast-layout
	@status=0; \
	for check in $(FAST_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(FAST_CHECK_ENV) || status=1; \
	done; \
	$(MAKE) --no-print-directory fast-check-floorplan || status=1; \
	$(MAKE) --no-print-directory crossing-bins CROSSING_SRC=$(FAST_SRC) || status=1; \
	exit $$status

# Floorplan and scan targets of the 1.3 layout against its own floorplan, on
# the final stage or, as in CI, on the placed one
FAST_CHECK_STAGE ?= $(FAST_FINAL_STAGE)

fast-check-floorplan: scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --start $(FAST_PNR_DIR)/3_pdn.def \
	    --placed $(FAST_PNR_DIR)/$(FAST_CHECK_STAGE).def

# The long overflow run on the copy's RTL and bench
.PHONY: fast-overflow-sim

fast-overflow-sim: fast-src
	$(MAKE) --no-print-directory -C $(FAST_SRC) overflow-sim

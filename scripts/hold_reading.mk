# ----------------------------------------------------------------------------
# hold_reading.mk  Hold and setup through listed nets and pins
# ----------------------------------------------------------------------------

# One session per corner, because a session with several corners loaded
# mixes their delays: hold is read at FF and setup at SS. HOLD_THROUGH_NAMES
# lists one net or pin name a line, and the reading fails on a name that the
# layout lacks or that no timed path passes.
HOLD_THROUGH_DIR     ?= build/hold_through
HOLD_THROUGH_DEF     ?= build/area/pnr/10_leakage.def
HOLD_THROUGH_SPEF_FF ?= build/signoff/eqf-area/parasitics/FF.spef
HOLD_THROUGH_SPEF_SS ?= build/signoff/eqf-area/parasitics/SS.spef
HOLD_THROUGH_SDC     ?= constraints/eqf_func.sdc
HOLD_THROUGH_CORNERS ?= FF SS
HOLD_THROUGH_NAMES   ?=

HOLD_THROUGH_RUN := openroad -no_init -no_splash -threads 4 -exit

.PHONY: hold-through hold-through-bad

# $(call hold_through,CORNER,NAMES,STEM) writes STEM.txt and STEM.log
define hold_through
DEF=$(HOLD_THROUGH_DEF) SPEF=$(HOLD_THROUGH_SPEF_$1) SDC=$(HOLD_THROUGH_SDC) CORNER=$1 NAMES=$2 REPORT=$3.txt \
  $(HOLD_THROUGH_RUN) scripts/hold_through.tcl > $3.log 2>&1
endef

hold-through:
	@test -n "$(HOLD_THROUGH_NAMES)" || { echo "hold-through: give HOLD_THROUGH_NAMES, a file of net or pin names"; exit 1; }
	@mkdir -p $(HOLD_THROUGH_DIR)
	@$(foreach corner,$(HOLD_THROUGH_CORNERS), \
	  $(call hold_through,$(corner),$(HOLD_THROUGH_NAMES),$(HOLD_THROUGH_DIR)/hold_through_$(corner)) \
	    || { grep -v '^\[INFO' $(HOLD_THROUGH_DIR)/hold_through_$(corner).log | tail -25; exit 1; }; \
	  cat $(HOLD_THROUGH_DIR)/hold_through_$(corner).txt; echo;)

# A list with one name that is absent and one constant net, on which the
# reading must fail and name both
HOLD_THROUGH_BAD_NAMES ?= hrdata[9] u_cdc.no_such_net spare_00_low

hold-through-bad:
	@mkdir -p $(HOLD_THROUGH_DIR)
	@printf '%s\n' $(foreach name,$(HOLD_THROUGH_BAD_NAMES),'$(name)') > $(HOLD_THROUGH_DIR)/names_bad.txt
	@! $(call hold_through,FF,$(HOLD_THROUGH_DIR)/names_bad.txt,$(HOLD_THROUGH_DIR)/hold_through_bad) \
	  || { echo "hold-through-bad: the reading passed a list with faults"; exit 1; }
	@grep -E 'not found|no hold path|^hold-through:' $(HOLD_THROUGH_DIR)/hold_through_bad.txt
	@grep -q 'u_cdc.no_such_net *not found' $(HOLD_THROUGH_DIR)/hold_through_bad.txt \
	  && grep -q 'spare_00_low *no hold path' $(HOLD_THROUGH_DIR)/hold_through_bad.txt \
	  || { echo "hold-through-bad: the reading missed a fault"; exit 1; }

# ============================================================================
# SRAM write data in scan shift
# ============================================================================

# Reads the write data pins with the shift constraints as written, then with
# scan_en's constant taken off the clock gates' SE pins only, one session per
# corner. Neither session changes the committed constraints.
SHIFT_WD_DIR      ?= build/shift_wd_trace
SHIFT_WD_DEF      ?= $(HOLD_THROUGH_DEF)
SHIFT_WD_SPEF_FF  ?= $(HOLD_THROUGH_SPEF_FF)
SHIFT_WD_SPEF_SS  ?= $(HOLD_THROUGH_SPEF_SS)
SHIFT_WD_SDC      ?= constraints/eqf_shift.sdc
SHIFT_WD_CORNERS  ?= FF SS

.PHONY: shift-wd-trace shift-wd-trace-bad

# $(call shift_wd,CORNER,SDC,STEM) writes STEM.txt and STEM.log
define shift_wd
DEF=$(SHIFT_WD_DEF) SPEF=$(SHIFT_WD_SPEF_$1) SDC=$2 CORNER=$1 REPORT=$3.txt \
  $(HOLD_THROUGH_RUN) scripts/shift_wd_trace.tcl > $3.log 2>&1
endef

shift-wd-trace:
	@mkdir -p $(SHIFT_WD_DIR)
	@$(foreach corner,$(SHIFT_WD_CORNERS), \
	  $(call shift_wd,$(corner),$(SHIFT_WD_SDC),$(SHIFT_WD_DIR)/shift_wd_$(corner)) \
	    || { grep -v '^\[INFO' $(SHIFT_WD_DIR)/shift_wd_$(corner).log | tail -25; exit 1; }; \
	  cat $(SHIFT_WD_DIR)/shift_wd_$(corner).txt; echo;)

# The functional constraints hold scan_en at 0, on which the reading must
# fail and say so
shift-wd-trace-bad:
	@mkdir -p $(SHIFT_WD_DIR)
	@! $(call shift_wd,FF,constraints/eqf_func.sdc,$(SHIFT_WD_DIR)/shift_wd_bad) \
	  || { echo "shift-wd-trace-bad: the reading passed the functional constraints"; exit 1; }
	@grep 'CHECK-FAIL' $(SHIFT_WD_DIR)/shift_wd_bad.log
	@grep -q 'does not hold scan_en at 1' $(SHIFT_WD_DIR)/shift_wd_bad.log \
	  || { echo "shift-wd-trace-bad: the reading missed the mode"; exit 1; }

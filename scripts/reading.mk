# ----------------------------------------------------------------------------
# reading.mk  Setup readings of a netlist and a placement
# ----------------------------------------------------------------------------

READING_DIR        ?= build/reading
READING_SDC        ?= constraints/eqf_fast_func.sdc
READING_NETLIST    ?= build/power/src/build/synth/eqf.v
READING_DEF        ?= build/power/pnr/6_detail.def
READING_PATH_COUNT ?= 100

READING_RUN := openroad -no_init -no_splash -threads 4 -exit

.PHONY: timing-reading-synth timing-reading-placed

# $(call timing_reading,NAME,INPUT) runs the reading into NAME.txt and shows
# it without the full paths at its end
define timing_reading
	@mkdir -p $(READING_DIR)
	@$2 SDC=$(READING_SDC) PATH_COUNT=$(READING_PATH_COUNT) REPORT=$(READING_DIR)/$1.txt \
	  $(READING_RUN) scripts/timing_reading.tcl > $(READING_DIR)/$1.log 2>&1 \
	  || { grep -v '^\[INFO' $(READING_DIR)/$1.log | tail -25; exit 1; }
	@sed '/^8\. /,$$d' $(READING_DIR)/$1.txt
endef

timing-reading-synth:
	$(call timing_reading,synth,NETLIST=$(READING_NETLIST) DEF=)

timing-reading-placed:
	$(call timing_reading,placed,NETLIST= DEF=$(READING_DEF))

# ============================================================================
# Input paths of a final layout
# ============================================================================

# Worst setup and hold path of each input group, split into the data path,
# the capture clock and the register's own check. DRIVERS=drop leaves the
# port drivers out, as the timing models are written.
INPUT_PATHS_DEF     ?= build/fast/pnr/10_leakage.def
INPUT_PATHS_SPEF    ?= $(INPUT_PATHS_DEF:.def=.spef)
INPUT_PATHS_SDC     ?= constraints/eqf_fast_func.sdc
INPUT_PATHS_CORNER  ?= SS
INPUT_PATHS_DRIVERS ?= drop
INPUT_PATHS_REPORT  ?= $(READING_DIR)/input_paths_$(INPUT_PATHS_CORNER)_$(INPUT_PATHS_DRIVERS).txt

.PHONY: input-paths

input-paths:
	@mkdir -p $(dir $(INPUT_PATHS_REPORT))
	@DEF=$(INPUT_PATHS_DEF) SPEF=$(INPUT_PATHS_SPEF) SDC=$(INPUT_PATHS_SDC) CORNER=$(INPUT_PATHS_CORNER) \
	  DRIVERS=$(INPUT_PATHS_DRIVERS) REPORT=$(INPUT_PATHS_REPORT) \
	  $(READING_RUN) scripts/input_paths.tcl > $(INPUT_PATHS_REPORT:.txt=.log) 2>&1 \
	  || { grep -v '^\[INFO' $(INPUT_PATHS_REPORT:.txt=.log) | tail -25; exit 1; }
	@cat $(INPUT_PATHS_REPORT)

# ============================================================================
# Clock split of the worst setup paths
# ============================================================================

# Launch and capture clock of the worst core_clk paths at SS, split into the
# derates of the shared part (given back by reconvergence), the derates of
# the two branches and the skew between them
CLOCK_SPLIT_DEF  ?= build/ram128/pnr/10_leakage.def
CLOCK_SPLIT_SPEF ?= build/signoff/eqf-ram128/parasitics/SS.spef
CLOCK_SPLIT_SDC  ?= constraints/eqf_ram128_func.sdc
CLOCK_SPLIT_SRAM ?= fakeram_256x128

.PHONY: clock-split

clock-split:
	@mkdir -p $(READING_DIR)
	@DEF=$(CLOCK_SPLIT_DEF) SPEF=$(CLOCK_SPLIT_SPEF) SDC=$(CLOCK_SPLIT_SDC) SRAM_MASTER=$(CLOCK_SPLIT_SRAM) \
	  REPORT=$(READING_DIR)/clock_split.rpt $(READING_RUN) scripts/clock_split.tcl > $(READING_DIR)/clock_split.log 2>&1 \
	  || { grep -v '^\[INFO' $(READING_DIR)/clock_split.log | tail -25; exit 1; }
	@python3 scripts/clock_split.py $(READING_DIR)/clock_split.rpt | tee $(READING_DIR)/clock_split.txt

# ============================================================================
# Hold buffers by the paths they serve
# ============================================================================

HOLD_SPLIT_NETLISTS ?= build/power/pnr/10_leakage.v build/fast/pnr/10_leakage.v build/ram128/pnr/10_leakage.v

# --trace-top follows the chains that end on gates without hierarchy to
# the registers, SRAM pins and output ports behind those gates
HOLD_SPLIT_OPTIONS  ?=

.PHONY: hold-split

hold-split:
	@for netlist in $(HOLD_SPLIT_NETLISTS); do python3 scripts/hold_split.py $(HOLD_SPLIT_OPTIONS) $$netlist || exit 1; echo; done

# ============================================================================
# Port arcs of two timing models
# ============================================================================

# Worst arc of each port group in two Liberty models, read at one transition
# and load, and the groups that move by more than PORT_ARC_LIMIT ps
PORT_ARC_OLD     ?= power/views/eqf_top_SS.lib
PORT_ARC_NEW     ?= build/area/views/eqf_top_SS.lib
PORT_ARC_LIMIT   ?= 30
PORT_ARC_OPTIONS ?=
PORT_ARC_REPORT  ?= $(READING_DIR)/port_arc_diff.txt

.PHONY: port-arc-diff

port-arc-diff:
	@mkdir -p $(dir $(PORT_ARC_REPORT))
	@python3 scripts/port_arc_diff.py --limit $(PORT_ARC_LIMIT) $(PORT_ARC_OPTIONS) \
	  $(PORT_ARC_OLD) $(PORT_ARC_NEW) > $(PORT_ARC_REPORT)
	@cat $(PORT_ARC_REPORT)

# ----------------------------------------------------------------------------
# crossing_sim.mk  Phase-bin sweep of the crossing runs in Verilator
# ----------------------------------------------------------------------------

# SRAM model of the simulations; a derivative names its own
SRAM_MODEL ?= tb/models/sram_macro_model.v

CROSSING_SRC    ?= build/fast/src
CROSSING_PERIOD ?= 0.820
CROSSING_JOBS   ?= 4
CROSSING_DIR    ?= build/checks-crossing/$(notdir $(patsubst %/src,%,$(CROSSING_SRC)))
CROSSING_LOGS   := $(CROSSING_DIR)/$(CROSSING_PERIOD)
CROSSING_BINARY := $(CROSSING_DIR)/verilator/eqf_tb

# Sources and bench as the copy's design description lists them
CROSSING_FIELD   = $(shell python3 -c 'import json; d = json.load(open("$(CROSSING_SRC)/design.json")); print(" ".join($(1)))')
CROSSING_RTL    := $(if $(wildcard $(CROSSING_SRC)/design.json),$(call CROSSING_FIELD,d["files"]))
CROSSING_BENCH  := $(if $(wildcard $(CROSSING_SRC)/design.json),$(call CROSSING_FIELD,d["bench"]["files"]))
CROSSING_TOP    := $(if $(wildcard $(CROSSING_SRC)/design.json),$(call CROSSING_FIELD,[d["bench"]["top"]]))
CROSSING_MODELS := tb/models/icg_cell_model.v $(SRAM_MODEL)
CROSSING_FILES  := $(if $(CROSSING_RTL),$(CROSSING_MODELS) $(CROSSING_RTL) $(CROSSING_BENCH))

CLEAN_DIRS += build/checks-crossing

.PHONY: crossing-bins

# ============================================================================
# Verilator, built as the bench of sim.mk
# ============================================================================

# Each copy gets a folder of its own, because the copy keeps the dates of
# the checkout and a binary of another copy would look up to date
$(CROSSING_BINARY): $(addprefix $(CROSSING_SRC)/,$(CROSSING_FILES))
	@test -n "$(strip $(CROSSING_RTL))" || { echo "crossing-bins: FAIL, $(CROSSING_SRC)/design.json is missing or lists no RTL"; exit 1; }
	@mkdir -p $(@D)
	cd $(CROSSING_SRC) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    --x-initial unique --x-assign unique -j $(CROSSING_JOBS) --threads 1 \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    --top-module $(CROSSING_TOP) --Mdir $(abspath $(@D)) -o eqf_tb \
	    $(CROSSING_FILES) > $(abspath $(@D))/build.log 2>&1 \
	    || { grep -m 20 '%Error' $(abspath $(@D))/build.log; exit 1; }
	test -x $@

# ============================================================================
# Crossing runs and their bins
# ============================================================================

# The runs are those whose swath table holds pair writes. They run inside
# the copy, because the bench reads its vectors relative to the folder.
crossing-bins: $(CROSSING_BINARY) scripts/crossing_bins.py tools/bench_runs.py
	@rm -rf $(CROSSING_LOGS)
	@mkdir -p $(CROSSING_LOGS)
	@runs=$$(python3 scripts/crossing_bins.py runs --src $(CROSSING_SRC)) || exit 1; \
	cd $(CROSSING_SRC) && python3 $(abspath tools/bench_runs.py) --logs $(abspath $(CROSSING_LOGS)) \
	    --jobs $(CROSSING_JOBS) --period $(CROSSING_PERIOD) $$(printf -- '--only %s ' $$runs) \
	    -- $(abspath $(CROSSING_BINARY)) > $(abspath $(CROSSING_LOGS))/runs.txt; \
	status=$$?; \
	cd $(CURDIR); \
	cat $(CROSSING_LOGS)/runs.txt; \
	python3 scripts/crossing_bins.py check --src $(CROSSING_SRC) --logs $(CROSSING_LOGS) \
	    --period $(CROSSING_PERIOD) --report $(CROSSING_LOGS)/report.txt || status=1; \
	exit $$status

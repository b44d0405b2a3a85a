# ----------------------------------------------------------------------------
# sim.mk  Testbench builds and runs in Verilator and poppy
# ----------------------------------------------------------------------------

# SRAM model of the simulations; a derivative names its own
SRAM_MODEL ?= tb/models/sram_macro_model.v

SIM_DIR    ?= build/sim
SIM_PERIOD ?= 0.941
SIM_JOBS   ?= 4
SIM_ONLY   ?=

# Sources, bench and runs as the design description lists them
SIM_FIELD  = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
SIM_RTL    := $(if $(wildcard design.json),$(call SIM_FIELD,d["files"]))
SIM_BENCH  := $(if $(wildcard design.json),$(call SIM_FIELD,d["bench"]["files"]))
SIM_TOP    := $(if $(wildcard design.json),$(call SIM_FIELD,[d["bench"]["top"]]))
SIM_MODELS := tb/models/icg_cell_model.v $(SRAM_MODEL)

# Checks bound into the RTL, where a release's bench has them. They stay out
# of design.json, whose bench also runs on flat netlists.
SIM_CHECKS := $(wildcard tb/eqf_transfer_check.sv)
SIM_CASES  := $(wildcard tests/cases/*.hex)
SIM_SELECT := $(foreach run,$(SIM_ONLY),--only $(run))

CLEAN_DIRS += $(SIM_DIR)

.PHONY: bench sim-verilator sim-simulator cases cases-check

bench: sim-verilator

# ============================================================================
# Vectors
# ============================================================================

cases: tests/gen_cases.py model/eqf_model.py model/eqf_fp.py
	python3 tests/gen_cases.py

cases-check: tests/gen_cases.py model/eqf_model.py model/eqf_fp.py
	python3 tests/gen_cases.py --check

# ============================================================================
# Verilator, built as sign-off builds the bench
# ============================================================================

$(SIM_DIR)/verilator/eqf_tb: $(SIM_RTL) $(SIM_BENCH) $(SIM_MODELS) $(SIM_CHECKS) design.json
	@test -n "$(strip $(SIM_RTL))" || { echo "sim: design.json lists no RTL"; exit 1; }
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    --x-initial unique --x-assign unique -j $(SIM_JOBS) --threads 1 \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    --top-module $(SIM_TOP) --Mdir $(@D) -o eqf_tb \
	    $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) $(SIM_CHECKS) > $(@D)/build.log 2>&1 \
	    || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }
	test -x $@

sim-verilator: $(SIM_DIR)/verilator/eqf_tb $(SIM_CASES)
	python3 tools/bench_runs.py --logs $(SIM_DIR)/verilator --jobs $(SIM_JOBS) --period $(SIM_PERIOD) \
	    $(SIM_SELECT) -- $(abspath $<)

# ============================================================================
# poppy, four-state
# ============================================================================

$(SIM_DIR)/poppy/files.f: $(SIM_RTL) $(SIM_BENCH) $(SIM_MODELS) $(SIM_CHECKS) design.json
	@mkdir -p $(@D)
	printf '%s\n' $(abspath $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) $(SIM_CHECKS)) > $@

sim-simulator: $(SIM_DIR)/poppy/files.f $(SIM_CASES)
	python3 tools/bench_runs.py --logs $(SIM_DIR)/poppy --jobs $(SIM_JOBS) --period $(SIM_PERIOD) \
	    $(SIM_SELECT) -- poppy sim --timescale 1ns/1ps --threads 1 --build-threads 2 \
	    --cache $(abspath $(SIM_DIR))/poppy/cache -f $(abspath $<) --top $(SIM_TOP)

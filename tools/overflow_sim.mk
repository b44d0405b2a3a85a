# ----------------------------------------------------------------------------
# overflow_sim.mk  Long overflow and lag-store run in Verilator
# ----------------------------------------------------------------------------

# SRAM model of the simulations; a derivative names its own
SRAM_MODEL ?= tb/models/sram_macro_model.v

OVERFLOW_DIR     ?= build/overflow
OVERFLOW_JOBS    ?= 4
OVERFLOW_TIMEOUT ?= 2400
OVERFLOW_ARGS    ?=
OVERFLOW_RTL     := $(if $(wildcard design.json), \
                      $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
OVERFLOW_MODELS  := tb/models/icg_cell_model.v $(SRAM_MODEL)
OVERFLOW_VECTORS := $(foreach part,beats swaths results,tests/cases/overflow.$(part).hex)
OVERFLOW_BINARY  := $(OVERFLOW_DIR)/verilator/eqf_overflow_tb
OVERFLOW_LOG     := $(OVERFLOW_DIR)/overflow.log

CLEAN_DIRS += $(OVERFLOW_DIR)

.PHONY: overflow-sim overflow-cases

# ============================================================================
# Vectors
# ============================================================================

# The model's lags of the generated swaths take about a minute, so the
# check runs again only when the model, a generator or a vector changes
overflow-cases:
	python3 tests/gen_overflow_cases.py

$(OVERFLOW_DIR)/vectors.ok: tests/gen_overflow_cases.py tests/gen_cases.py model/eqf_model.py model/eqf_fp.py \
                            $(OVERFLOW_VECTORS)
	@mkdir -p $(@D)
	python3 tests/gen_overflow_cases.py --check
	touch $@

# ============================================================================
# Build and run
# ============================================================================

$(OVERFLOW_BINARY): $(OVERFLOW_RTL) tb/eqf_overflow_tb.sv $(OVERFLOW_MODELS)
	@test -n "$(strip $(OVERFLOW_RTL))" || { echo "overflow-sim: no RTL listed"; exit 1; }
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    --x-initial unique --x-assign unique -j $(OVERFLOW_JOBS) --threads 1 -O3 \
	    -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2" \
	    --top-module eqf_overflow_tb --Mdir $(@D) -o eqf_overflow_tb \
	    $(OVERFLOW_MODELS) $(OVERFLOW_RTL) tb/eqf_overflow_tb.sv > $(@D)/build.log 2>&1 \
	    || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }
	test -x $@

# A run passes only when it exits 0 within the time limit, prints no
# failure or simulator error, and ends on its pass line
overflow-sim: $(OVERFLOW_BINARY) $(OVERFLOW_DIR)/vectors.ok
	@rm -f $(OVERFLOW_LOG)
	@timeout $(OVERFLOW_TIMEOUT) $(OVERFLOW_BINARY) $(OVERFLOW_ARGS) > $(OVERFLOW_LOG) 2>&1; \
	status=$$?; \
	grep -E '^(BENCH|FIGURE)' $(OVERFLOW_LOG); \
	if [ $$status -eq 124 ]; then echo "overflow-sim: FAIL, no verdict after $(OVERFLOW_TIMEOUT) s"; exit 1; fi; \
	last=$$(grep -vE '^(- |FIGURE )|\$$finish' $(OVERFLOW_LOG) | grep -v '^\s*$$' | tail -1); \
	if [ $$status -ne 0 ] || grep -qE 'BENCH FAIL|%Error|%Fatal' $(OVERFLOW_LOG) || [ "$$last" != "BENCH PASS" ]; then \
	    tail -5 $(OVERFLOW_LOG); echo "overflow-sim: FAIL, exit code $$status"; exit 1; \
	fi; \
	echo "overflow-sim: PASS"

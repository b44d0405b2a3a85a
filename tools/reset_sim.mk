# ----------------------------------------------------------------------------
# reset_sim.mk  Four-state reset simulation of RTL and netlists
# ----------------------------------------------------------------------------

# SRAM model of the simulations; a derivative names its own
SRAM_MODEL ?= tb/models/sram_macro_model.v

include scripts/checks.mk

RESET_SIM_DIR   ?= $(CHECK_DIR)/reset
RESET_SCENARIOS ?= core fabric both

# Sources as the design description lists them, else every RTL file
RESET_RTL ?= $(if $(wildcard design.json), \
               $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'), \
               $(wildcard rtl/*.sv))

# Every netlist that exists so far; the run says which were left out
RESET_NETLISTS ?= $(wildcard $(SYNTH_NETLIST) $(FINAL_NETLIST))

RESET_POPPY := poppy sim --threads 4 --build-threads 4 --top reset_xcheck_tb tb/reset_xcheck_tb.sv

.PHONY: reset-sim

# One run a scenario and design view, each from an all-X start
reset-sim: $(if $(RESET_NETLISTS),$(CELL_MODELS))
	@test -n "$(strip $(RESET_RTL))" || { echo "reset-sim: no RTL found"; exit 1; }
	@mkdir -p $(RESET_SIM_DIR)
	@failed=0; \
	for scenario in $(RESET_SCENARIOS); do \
	  log=$(RESET_SIM_DIR)/rtl_$$scenario.log; \
	  $(RESET_POPPY) $(RESET_RTL) tb/models/icg_cell_model.v $(SRAM_MODEL) \
	    +reset=$$scenario > $$log 2>&1 && grep -q '^reset-sim: PASS' $$log || failed=1; \
	  echo "rtl: $$(grep -E '^reset-sim: (PASS|FAIL)|FATAL|[Ee]rror' $$log | tail -1)"; \
	  grep -E '^reset-sim: .* unknown in' $$log; \
	  for netlist in $(RESET_NETLISTS); do \
	    log=$(RESET_SIM_DIR)/$$(basename $$netlist .v)_$$scenario.log; \
	    $(RESET_POPPY) -nospecify $$netlist $(CELL_MODELS) $(SRAM_MODEL) \
	      +reset=$$scenario > $$log 2>&1 && grep -q '^reset-sim: PASS' $$log || failed=1; \
	    echo "$$netlist: $$(grep -E '^reset-sim: (PASS|FAIL)|FATAL|[Ee]rror' $$log | tail -1)"; \
	    grep -E '^reset-sim: .* unknown in' $$log; \
	  done; \
	done; \
	test -n "$(RESET_NETLISTS)" || echo "reset-sim: no netlist yet, RTL only"; \
	exit $$failed

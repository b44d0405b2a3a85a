# ----------------------------------------------------------------------------
# scan_sim.mk  Scan shift simulation of the final netlist
# ----------------------------------------------------------------------------

# SRAM model of the simulations; a derivative names its own
SRAM_MODEL ?= tb/models/sram_macro_model.v

include scripts/checks.mk

SCAN_NETLIST  ?= $(FINAL_NETLIST)
CHAIN_REPORT  ?= $(PNR_DIR)/reports/5_scan_chains.rpt
SCAN_SIM_DIR  ?= $(CHECK_DIR)/scan

.PHONY: scan-sim

# The run starts from X in four states, so a chain that is cut or joined
# wrongly shows as wrong or unknown bits at its scan_out
scan-sim: $(CELL_MODELS)
	@test -n "$(SCAN_NETLIST)" || { echo "scan-sim: no final netlist in $(PNR_DIR)"; exit 1; }
	@mkdir -p $(SCAN_SIM_DIR)
	@python3 scripts/scan_lengths.py $(CHAIN_REPORT) $(SCAN_NETLIST) $(SCAN_SIM_DIR)/chains.args
	@poppy sim --threads 4 --build-threads 4 --top scan_shift_tb -nospecify \
	  tb/scan_shift_tb.sv $(SCAN_NETLIST) $(CELL_MODELS) $(SRAM_MODEL) \
	  $$(cat $(SCAN_SIM_DIR)/chains.args) > $(SCAN_SIM_DIR)/scan_sim.log 2>&1; \
	  status=$$?; \
	  grep -E '^scan-sim|FATAL|[Ee]rror' $(SCAN_SIM_DIR)/scan_sim.log; \
	  test $$status -eq 0 && grep -q '^scan-sim: PASS' $(SCAN_SIM_DIR)/scan_sim.log

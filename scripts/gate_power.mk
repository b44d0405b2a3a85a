# ----------------------------------------------------------------------------
# gate_power.mk  Register clock power by clock gate
# ----------------------------------------------------------------------------

CHECK_DIR ?= build/checks

# checks.mk sets its own POWER_RUN default for the power reading, so this
# target takes the 1.3 run unless POWER_RUN comes from the command line or
# the environment
ifeq ($(filter command line environment,$(origin POWER_RUN)),)
gate-power: POWER_RUN := build/signoff/eqf-fast
endif

GATE_POWER_OPENROAD := openroad -no_init -no_splash -threads 4 -exit

.PHONY: gate-power

gate-power:
	@test -s $(POWER_RUN)/report.json || { echo "gate-power: no sign-off run in $(POWER_RUN)"; exit 1; }
	@test -s $(POWER_RUN)/activity/activity.tcl || { echo "gate-power: no workload activity in $(POWER_RUN)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@SIGNOFF_RUN=$(POWER_RUN) TABLE=$(CHECK_DIR)/gate_groups.tsv \
	  $(GATE_POWER_OPENROAD) scripts/power_groups.tcl > $(CHECK_DIR)/gate_groups.log 2>&1 \
	  || { grep -v '^\[INFO\|WARNING' $(CHECK_DIR)/gate_groups.log | tail -25; exit 1; }
	@python3 scripts/gate_power.py $(CHECK_DIR)/gate_groups.tsv $(POWER_RUN)/activity/activity.tcl \
	  $(POWER_RUN)/report.json --tsv $(CHECK_DIR)/gate_power.tsv --banks $(CHECK_DIR)/gate_banks.tsv \
	  > $(CHECK_DIR)/gate_power.txt \
	  || { cat $(CHECK_DIR)/gate_power.txt; exit 1; }
	@cat $(CHECK_DIR)/gate_power.txt

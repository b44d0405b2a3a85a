# ----------------------------------------------------------------------------
# lockstep.mk  Releases 1.1 and 1.4 run in lockstep
# ----------------------------------------------------------------------------

# Release 1.1 is the frozen RTL with its fault column patch, copied with
# every module name prefixed, so that both blocks elaborate in one bench.
# Release 1.4 is the patched tree of tools/ram128.mk. That file is read
# after this one, so its folder is named here for the prerequisite, and the
# recipe checks that the two names still agree.
LOCKSTEP_DIR        ?= build/lockstep
LOCKSTEP_SEEDS      ?= 1 2 3 4
LOCKSTEP_TIMEOUT    ?= 120
LOCKSTEP_JOBS       ?= 4
RAM128_SRC          ?= build/ram128/src
LOCKSTEP_R128_SRC   := $(RAM128_SRC)
LOCKSTEP_R128_RTL   ?= $(LOCKSTEP_R128_SRC)/rtl

# The tree is made only for the default folder; another folder is taken as
# it stands
LOCKSTEP_R128_DEPS  := $(if $(filter $(LOCKSTEP_R128_SRC)/rtl,$(LOCKSTEP_R128_RTL)), \
                         $(LOCKSTEP_R128_SRC)/tree.sha256,$(wildcard $(LOCKSTEP_R128_RTL)/*.sv))

LOCKSTEP_BENCH      := ram128/lockstep_tb.sv
LOCKSTEP_TOP        := lockstep_tb
LOCKSTEP_REF_RTL    := $(wildcard rtl/*.sv)
LOCKSTEP_REF_PATCH  := eco/fault_column_rtl.patch
LOCKSTEP_REF_MODELS := tb/models/icg_cell_model.v tb/models/sram_macro_model.v
LOCKSTEP_R128_MODEL := ram128/models/fakeram_256x128_model.v
LOCKSTEP_KEEP       := ICGx1_ASAP7_75t_R fakeram_256x64

# One-bit change of the 1.4 line buffer that the bench must catch: a partial
# last word on an even word no longer fills its pair with itself
LOCKSTEP_MUTANT_FILE := eqf_r128_line_buffer.sv
LOCKSTEP_MUTANT_SED  := s/assign flush_even    = pack_pending \& ~pack_word\[0\];/assign flush_even    = pack_pending \& pack_word[0];/
LOCKSTEP_MUTANT_STOP := ^LOCKSTEP MISMATCH

# Mutant 11 of release 1.4's draw: the 256x128 wrapper's chip enable without
# ~test_enable. The bench must stop on its check of the SRAMs in scan shift.
LOCKSTEP_SCAN_MUTANT_FILE := eqf_r128_sram_256x128.sv
LOCKSTEP_SCAN_MUTANT_SED  := s/assign macro_enable = chip_enable \& ~test_enable;/assign macro_enable = chip_enable;/
LOCKSTEP_SCAN_MUTANT_STOP := ^LOCKSTEP FAIL .*enabled while scan_en is high

LOCKSTEP_POPPY = poppy sim --timescale 1ns/1ps --threads 1 --build-threads 2 \
                 --cache $(abspath $(LOCKSTEP_DIR))/poppy/cache --top $(LOCKSTEP_TOP)

CLEAN_DIRS += $(LOCKSTEP_DIR)

.PHONY: lockstep lockstep-simulator lockstep-verilator lockstep-mutant lockstep-mutant-scan

# ============================================================================
# Sources
# ============================================================================

$(LOCKSTEP_DIR)/ref.f: $(LOCKSTEP_REF_RTL) $(LOCKSTEP_REF_PATCH) scripts/prefix_modules.py
	@rm -rf $(LOCKSTEP_DIR)/ref_src $(LOCKSTEP_DIR)/ref
	@mkdir -p $(LOCKSTEP_DIR)/ref_src
	cp -r rtl $(LOCKSTEP_DIR)/ref_src/rtl
	patch -d $(LOCKSTEP_DIR)/ref_src -p1 --no-backup-if-mismatch --quiet < $(LOCKSTEP_REF_PATCH)
	python3 scripts/prefix_modules.py --prefix ref_ $(addprefix --keep ,$(LOCKSTEP_KEEP)) \
	    --out $(LOCKSTEP_DIR)/ref --list $@ $(LOCKSTEP_DIR)/ref_src/rtl/*.sv

# $(1) list file, $(2) folder of the 1.4 RTL
define lockstep_list
	@test "$(LOCKSTEP_R128_SRC)" = "$(RAM128_SRC)" \
	  || { echo "lockstep: the 1.4 tree is $(RAM128_SRC), not $(LOCKSTEP_R128_SRC)"; exit 1; }
	@test -f $(2)/eqf_r128_line_buffer.sv \
	  || { echo "lockstep: $(2) holds no release 1.4 line buffer"; exit 1; }
	@{ cat $(LOCKSTEP_DIR)/ref.f; \
	   printf '%s\n' $(abspath $(LOCKSTEP_REF_MODELS) $(LOCKSTEP_R128_MODEL)); \
	   for file in $(2)/*.sv; do realpath $$file; done; \
	   realpath $(LOCKSTEP_BENCH); } > $(1)
endef

$(LOCKSTEP_DIR)/files.f: $(LOCKSTEP_DIR)/ref.f $(LOCKSTEP_R128_DEPS) $(LOCKSTEP_BENCH) \
                         $(LOCKSTEP_REF_MODELS) $(LOCKSTEP_R128_MODEL)
	$(call lockstep_list,$@,$(LOCKSTEP_R128_RTL))

# ============================================================================
# Runs
# ============================================================================

# A run passes when it exits 0 within the time limit, reports no mismatch
# and ends on the pass line
LOCKSTEP_JUDGE = status=$$?; \
	if [ $$status -eq 124 ]; then echo "$$name: FAIL, no verdict after $(LOCKSTEP_TIMEOUT) s"; failed=1; \
	elif [ $$status -ne 0 ] || grep -qE 'LOCKSTEP (MISMATCH|FAIL)|%Error|%Fatal|^FATAL' $$log \
	     || ! grep -q '^LOCKSTEP PASS' $$log; then \
	  grep -E 'LOCKSTEP|%Error|FATAL' $$log | head -5; echo "$$name: FAIL, exit code $$status"; failed=1; \
	else echo "$$name: PASS, $$(grep -E '^lockstep: [0-9]+ core cycles' $$log | cut -d, -f1,3 | sed 's/^lockstep: //')"; fi

# Four states, one run a seed
lockstep-simulator: $(LOCKSTEP_DIR)/files.f
	@mkdir -p $(LOCKSTEP_DIR)/poppy
	@failed=0; \
	for seed in $(LOCKSTEP_SEEDS); do \
	  name="lockstep seed $$seed"; log=$(LOCKSTEP_DIR)/poppy/seed_$$seed.log; \
	  timeout $(LOCKSTEP_TIMEOUT) $(LOCKSTEP_POPPY) -f $(abspath $<) --seed $$seed +seed=$$seed > $$log 2>&1; \
	  $(LOCKSTEP_JUDGE); \
	done; \
	grep -E '^lockstep: (folded|discarded|[0-9])' $(LOCKSTEP_DIR)/poppy/seed_$(firstword $(LOCKSTEP_SEEDS)).log; \
	exit $$failed

# Two states from a random start, which no reset reaches in the registers
# that have none
$(LOCKSTEP_DIR)/verilator/$(LOCKSTEP_TOP): $(LOCKSTEP_DIR)/files.f
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    --x-initial unique --x-assign unique -j $(LOCKSTEP_JOBS) --threads 1 \
	    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    --top-module $(LOCKSTEP_TOP) --Mdir $(@D) -o $(LOCKSTEP_TOP) -f $(abspath $<) > $(@D)/build.log 2>&1 \
	    || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }
	test -x $@

lockstep-verilator: $(LOCKSTEP_DIR)/verilator/$(LOCKSTEP_TOP)
	@failed=0; seed=$(firstword $(LOCKSTEP_SEEDS)); \
	name="lockstep two-state seed $$seed"; log=$(LOCKSTEP_DIR)/verilator/seed_$$seed.log; \
	timeout $(LOCKSTEP_TIMEOUT) $< +seed=$$seed +verilator+seed+$$seed +verilator+rand+reset+2 > $$log 2>&1; \
	$(LOCKSTEP_JUDGE); \
	exit $$failed

lockstep:
	@status=0; \
	$(MAKE) --no-print-directory lockstep-simulator || status=1; \
	$(MAKE) --no-print-directory lockstep-verilator || status=1; \
	exit $$status

# ============================================================================
# Mutant
# ============================================================================

# The target passes only when the bench stops on a mismatch
lockstep-mutant: $(LOCKSTEP_DIR)/ref.f $(LOCKSTEP_R128_DEPS) $(LOCKSTEP_BENCH)
	@rm -rf $(LOCKSTEP_DIR)/mutant
	@mkdir -p $(LOCKSTEP_DIR)/mutant
	cp -r $(LOCKSTEP_R128_RTL) $(LOCKSTEP_DIR)/mutant/rtl
	sed -i '$(LOCKSTEP_MUTANT_SED)' $(LOCKSTEP_DIR)/mutant/rtl/$(LOCKSTEP_MUTANT_FILE)
	@changed=$$(diff $(LOCKSTEP_R128_RTL)/$(LOCKSTEP_MUTANT_FILE) $(LOCKSTEP_DIR)/mutant/rtl/$(LOCKSTEP_MUTANT_FILE) | grep -c '^>'); \
	  test "$$changed" -eq 1 || { echo "lockstep-mutant: the change altered $$changed lines, not one"; exit 1; }
	@diff $(LOCKSTEP_R128_RTL)/$(LOCKSTEP_MUTANT_FILE) $(LOCKSTEP_DIR)/mutant/rtl/$(LOCKSTEP_MUTANT_FILE) | grep '^[<>]'
	$(call lockstep_list,$(LOCKSTEP_DIR)/mutant/files.f,$(LOCKSTEP_DIR)/mutant/rtl)
	@seed=$(firstword $(LOCKSTEP_SEEDS)); log=$(LOCKSTEP_DIR)/mutant/seed_$$seed.log; \
	timeout $(LOCKSTEP_TIMEOUT) $(LOCKSTEP_POPPY) -f $(abspath $(LOCKSTEP_DIR))/mutant/files.f \
	    --seed $$seed +seed=$$seed > $$log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] && grep -q '$(LOCKSTEP_MUTANT_STOP)' $$log; then \
	  grep '$(LOCKSTEP_MUTANT_STOP)' $$log; echo "lockstep-mutant: PASS, the bench stopped on the changed line buffer"; \
	else \
	  tail -5 $$log; echo "lockstep-mutant: FAIL, the bench did not stop with '$(LOCKSTEP_MUTANT_STOP)' (exit code $$status)"; exit 1; \
	fi

# The target passes only when the bench stops on its scan check
lockstep-mutant-scan:
	@$(MAKE) --no-print-directory lockstep-mutant LOCKSTEP_MUTANT_FILE=$(LOCKSTEP_SCAN_MUTANT_FILE) \
	    'LOCKSTEP_MUTANT_SED=$(LOCKSTEP_SCAN_MUTANT_SED)' 'LOCKSTEP_MUTANT_STOP=$(LOCKSTEP_SCAN_MUTANT_STOP)'

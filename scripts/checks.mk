# ----------------------------------------------------------------------------
# checks.mk  Vt mix, utilization and clock reports
# ----------------------------------------------------------------------------

# The simulation rules include this file too, so it guards itself
ifndef checks_mk_included
checks_mk_included := 1

CHECK_DIR     ?= build/checks
PNR_DIR       ?= build/pnr
SYNTH_NETLIST ?= build/synth/eqf.v
FLOORPLAN_DEF ?= $(PNR_DIR)/3_pdn.def
CHECK_SDC     ?= constraints/eqf_func.sdc
# A released DEF whose outline a layout keeps, in place of the starting
# utilization that sized the block
OUTLINE_DEF   ?=
# An outline fixed by rows and sites ("ROWS SITES"), with its aspect and die
# area goal in um2, in place of either
OUTLINE_ROWS_SITES ?=
OUTLINE_ASPECT     ?=
DIE_GOAL_UM2       ?=
CLOCK_CORNERS ?= SS TT FF

# The layout stages are numbered, so the last DEF is the newest stage. Make
# sorts by text, so stages 10 and up are sorted apart and come last. The
# final netlist is written beside it. A SPEF, where given, is read for every
# corner, because ASAP7 has one set of extraction rules.
FINAL_DEF     ?= $(lastword $(sort $(wildcard $(PNR_DIR)/[0-9]_*.def)) \
                            $(sort $(wildcard $(PNR_DIR)/[0-9][0-9]_*.def)))
FINAL_NETLIST ?= $(FINAL_DEF:.def=.v)
FINAL_SPEF    ?=

CELL_MODELS   ?= $(CHECK_DIR)/cell_models.v

OPENROAD_RUN  := openroad -no_init -no_splash -threads 4 -exit

.PHONY: vt-report vt-paths utilization clock-report clock-tree clock-gating cell-models power-reading

# ============================================================================
# Vt mix and leakage
# ============================================================================

vt-report:
	@test -n "$(FINAL_DEF)" || { echo "vt-report: no layout DEF in $(PNR_DIR)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@DEF=$(FINAL_DEF) REPORT=$(CHECK_DIR)/vt_report.txt \
	  $(OPENROAD_RUN) scripts/vt_report.tcl > $(CHECK_DIR)/vt_report.log 2>&1 \
	  || { grep -v '^\[INFO' $(CHECK_DIR)/vt_report.log | tail -25; exit 1; }
	@cat $(CHECK_DIR)/vt_report.txt

# The worst setup paths are timed at SS with the SPEF written beside the DEF
PATHS_SPEF    ?= $(or $(FINAL_SPEF),$(FINAL_DEF:.def=.spef))
PATH_COUNT    ?= 200

vt-paths:
	@test -n "$(FINAL_DEF)" || { echo "vt-paths: no layout DEF in $(PNR_DIR)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@DEF=$(FINAL_DEF) SPEF=$(PATHS_SPEF) SDC=$(CHECK_SDC) PATH_COUNT=$(PATH_COUNT) \
	  REPORT=$(CHECK_DIR)/vt_paths.txt \
	  $(OPENROAD_RUN) scripts/vt_paths.tcl > $(CHECK_DIR)/vt_paths.log 2>&1 \
	  || { grep -v '^\[INFO' $(CHECK_DIR)/vt_paths.log | tail -25; exit 1; }
	@cat $(CHECK_DIR)/vt_paths.txt

# ============================================================================
# Utilization
# ============================================================================

utilization:
	@test -n "$(FINAL_DEF)" || { echo "utilization: no layout DEF in $(PNR_DIR)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@FLOORPLAN=$(FLOORPLAN_DEF) DEF=$(FINAL_DEF) OUTLINE_DEF=$(OUTLINE_DEF) \
	  OUTLINE_ROWS_SITES="$(OUTLINE_ROWS_SITES)" OUTLINE_ASPECT=$(OUTLINE_ASPECT) DIE_GOAL_UM2=$(DIE_GOAL_UM2) \
	  REPORT=$(CHECK_DIR)/utilization.txt \
	  $(OPENROAD_RUN) scripts/utilization.tcl > $(CHECK_DIR)/utilization.log 2>&1 \
	  || { grep -v '^\[INFO' $(CHECK_DIR)/utilization.log | tail -25; exit 1; }
	@cat $(CHECK_DIR)/utilization.txt

# ============================================================================
# Clock insertion delay and skew
# ============================================================================

clock-report:
	@test -n "$(FINAL_DEF)" || { echo "clock-report: no layout DEF in $(PNR_DIR)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@for corner in $(CLOCK_CORNERS); do \
	  DEF=$(FINAL_DEF) SDC=$(CHECK_SDC) SPEF=$(FINAL_SPEF) CORNER=$$corner \
	    REPORT=$(CHECK_DIR)/clock_$$corner.txt \
	    $(OPENROAD_RUN) scripts/clock_report.tcl > $(CHECK_DIR)/clock_$$corner.log 2>&1 \
	    || { grep -v '^\[INFO' $(CHECK_DIR)/clock_$$corner.log | tail -25; exit 1; }; \
	  cat $(CHECK_DIR)/clock_$$corner.txt; \
	  echo; \
	done

# Levels of the trees at SS, with the SPEF beside the final DEF. The .rst
# file holds the level tables as the run records give them.
clock-tree:
	@test -n "$(FINAL_DEF)" || { echo "clock-tree: no layout DEF in $(PNR_DIR)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@DEF=$(FINAL_DEF) SDC=$(CHECK_SDC) SPEF=$(or $(FINAL_SPEF),$(FINAL_DEF:.def=.spef)) CORNER=SS \
	  REPORT=$(CHECK_DIR)/clock_tree_SS.txt TABLE=$(CHECK_DIR)/clock_tree_SS.rst \
	  $(OPENROAD_RUN) scripts/clock_tree.tcl > $(CHECK_DIR)/clock_tree_SS.log 2>&1 \
	  || { grep -v '^\[INFO' $(CHECK_DIR)/clock_tree_SS.log | tail -25; exit 1; }
	@cat $(CHECK_DIR)/clock_tree_SS.txt
	@echo
	@cat $(CHECK_DIR)/clock_tree_SS.rst

# ============================================================================
# Clock gating
# ============================================================================

clock-gating:
	@test -n "$(FINAL_DEF)" || { echo "clock-gating: no layout DEF in $(PNR_DIR)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@DEF=$(FINAL_DEF) REPORT=$(CHECK_DIR)/clock_gating.txt \
	  $(OPENROAD_RUN) scripts/clock_gating.tcl > $(CHECK_DIR)/clock_gating.log 2>&1 \
	  || { grep -v '^\[INFO' $(CHECK_DIR)/clock_gating.log | tail -25; exit 1; }
	@cat $(CHECK_DIR)/clock_gating.txt

# ============================================================================
# Power by group
# ============================================================================

# Instance power of a sign-off run (its layout, TT parasitics and workload
# activity), grouped for the power reading. The SRAM pulses per cycle take
# core_clk's period from the constraints of the run's power check, and the
# SRAMs' fixed power comes from the limits that the run was given.
POWER_RUN    ?= build/signoff/eqf-eco
POWER_SDC    ?= $(POWER_RUN)/power/mode.sdc
POWER_LIMITS ?= signoff/eqf.limits.toml

power-reading:
	@test -s $(POWER_RUN)/report.json || { echo "power-reading: no sign-off run in $(POWER_RUN)"; exit 1; }
	@test -s $(POWER_SDC) || { echo "power-reading: no constraints $(POWER_SDC)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@SIGNOFF_RUN=$(POWER_RUN) TABLE=$(CHECK_DIR)/power_groups.tsv \
	  $(OPENROAD_RUN) scripts/power_groups.tcl > $(CHECK_DIR)/power_groups.log 2>&1 \
	  || { grep -v '^\[INFO\|WARNING' $(CHECK_DIR)/power_groups.log | tail -25; exit 1; }
	@python3 scripts/power_reading.py $(CHECK_DIR)/power_groups.tsv $(POWER_RUN)/layout/final.v \
	  $(POWER_RUN)/report.json --sdc $(POWER_SDC) --limits $(POWER_LIMITS) --json $(CHECK_DIR)/power_groups.json \
	  > $(CHECK_DIR)/power_reading.txt || { cat $(CHECK_DIR)/power_reading.txt; exit 1; }
	@cat $(CHECK_DIR)/power_reading.txt

# ============================================================================
# Cell models for the netlist simulations
# ============================================================================

CELL_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,AO_211120 OA_211120 SIMPLE_211120 INVBUF_220122 SEQ_220123, \
                  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(subst _,_$(vt)_TT_nldm_,$(group)).lib*)))
CELL_LEFS    := $(foreach vt,R L SL,$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef))

cell-models: $(CELL_MODELS)

$(CELL_MODELS): scripts/cell_models.py
	@test $(words $(CELL_LIBERTY)) -eq 15 || { echo "cell-models: ASAP7 Liberty not found under FLOW_HOME"; exit 1; }
	@mkdir -p $(@D)
	@echo "cell-models: $@"
	@python3 scripts/cell_models.py $@ $(CELL_LIBERTY) $(addprefix --lef ,$(CELL_LEFS))

# ============================================================================
# Spare cells
# ============================================================================

# The final layout's spares against the record that the detail stage wrote
# when it fixed them
SPARE_RECORD       ?= $(PNR_DIR)/reports/6_spares.rpt
SPARE_MAX_DISTANCE ?= 15.0

# A metal-only ECO names the spares that it uses in its netlist patch, and
# its stages report the dont_touch state of every spare cell and tie net
SPARE_USED         ?=
SPARE_DONT_TOUCH   ?=
SPARE_ECO_OPTIONS  := $(if $(SPARE_USED),--used $(SPARE_USED)) $(if $(SPARE_DONT_TOUCH),--dont-touch $(SPARE_DONT_TOUCH))

# Spare flops that must stay on ungated leaves, one "NAME DOMAIN" a line
SPARE_FREE_RUNNING ?=
SPARE_OPTIONS      := $(SPARE_ECO_OPTIONS) $(if $(SPARE_FREE_RUNNING),--free-running $(SPARE_FREE_RUNNING))

.PHONY: spare-check spare-check-bad spare-check-bad-used spare-check-tied spare-check-bad-tied \
        spare-check-free-running spare-check-bad-gated

spare-check:
	@test -n "$(FINAL_DEF)" || { echo "spare-check: no layout DEF in $(PNR_DIR)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@python3 scripts/check_spares.py $(FINAL_DEF) $(SPARE_RECORD) --netlist $(FINAL_NETLIST) $(SPARE_OPTIONS) \
	  --max-distance $(SPARE_MAX_DISTANCE) --report $(CHECK_DIR)/spares.txt > $(CHECK_DIR)/spares.log 2>&1 \
	  || { grep -v '^FAIL' $(CHECK_DIR)/spares.log | tail -20; grep -m 20 '^FAIL' $(CHECK_DIR)/spares.log; exit 1; }
	@cat $(CHECK_DIR)/spares.txt

# A copy of the final DEF with one spare input taken off its tie net and one
# spare moved by one site. The check must fail on it and name both faults.
SPARE_BAD_DEF  ?= $(CHECK_DIR)/spares_bad.def
SPARE_BAD_PIN  ?= spare_00_nand2 B
SPARE_BAD_MOVE ?= spare_00_inv

spare-check-bad:
	@test -n "$(FINAL_DEF)" || { echo "spare-check-bad: no layout DEF in $(PNR_DIR)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@python3 -c 'import re, sys; \
	  text = open(sys.argv[1]).read(); \
	  text, opened = re.subn(r" \( " + re.escape(sys.argv[3]) + r" \)", "", text, count=1); \
	  text, moved = re.subn(r"(- " + re.escape(sys.argv[4]) + r" \S+ \+ FIXED \( )(\d+)", \
	                        lambda match: match.group(1) + str(int(match.group(2)) + 54), text, count=1); \
	  open(sys.argv[2], "w").write(text); \
	  sys.exit(0 if opened == moved == 1 else "spare-check-bad: pin or cell not found in " + sys.argv[1])' \
	  $(FINAL_DEF) $(SPARE_BAD_DEF) "$(SPARE_BAD_PIN)" $(SPARE_BAD_MOVE)
	@echo "spare-check-bad: $(SPARE_BAD_DEF), $(SPARE_BAD_PIN) open and $(SPARE_BAD_MOVE) moved by one site"
	@! python3 scripts/check_spares.py $(SPARE_BAD_DEF) $(SPARE_RECORD) --netlist $(FINAL_NETLIST) $(SPARE_OPTIONS) \
	  --max-distance $(SPARE_MAX_DISTANCE) --report $(CHECK_DIR)/spares_bad.txt > /dev/null 2>&1 \
	  || { echo "spare-check-bad: the check passed the broken copy"; exit 1; }
	@grep -E '^FAIL|^spare-check:' $(CHECK_DIR)/spares_bad.txt
	@grep -q 'floating input' $(CHECK_DIR)/spares_bad.txt && grep -q ' is moved' $(CHECK_DIR)/spares_bad.txt \
	  || { echo "spare-check-bad: the check missed a fault"; exit 1; }

# A copy of the final DEF in which the first spare of the ECO's patch has its
# first signal input back on its cluster's tie net. The check must fail on it
# and name that pin.
SPARE_BAD_USED_DEF ?= $(CHECK_DIR)/spares_bad_used.def

spare-check-bad-used:
	@test -n "$(FINAL_DEF)" || { echo "spare-check-bad-used: no layout DEF in $(PNR_DIR)"; exit 1; }
	@test -n "$(SPARE_USED)" || { echo "spare-check-bad-used: SPARE_USED names no ECO patch"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@python3 -c 'import re, sys; \
	  sys.dont_write_bytecode = True; \
	  sys.path.insert(0, "scripts"); \
	  import check_spares; \
	  spare = check_spares.read_used(sys.argv[3])[0]; \
	  macros = check_spares.read_lefs(check_spares.lef_files([])); \
	  pin = sorted(name for name, info in macros[spare[1]]["pins"].items() \
	               if info["direction"] == "INPUT" and info["use"] == "SIGNAL")[0]; \
	  text = open(sys.argv[1]).read(); \
	  tie = "spare_" + check_spares.SPARE.match(spare[0]).group(1) + "_tie"; \
	  tie_master = re.search(r"\n    - " + tie + r" (\S+) ", text).group(1); \
	  tie += " " + [name for name, info in macros[tie_master]["pins"].items() if info["direction"] == "OUTPUT"][0]; \
	  start = text.index("\nNETS "); \
	  nets, opened = re.subn(r" \( " + re.escape(spare[0]) + " " + pin + r" \)", "", text[start:], count=1); \
	  nets, tied = re.subn(r"(\( " + tie + r" \))", r"\1 ( " + spare[0] + " " + pin + " )", nets, count=1); \
	  open(sys.argv[2], "w").write(text[:start] + nets); \
	  print(spare[0] + "/" + pin); \
	  sys.exit(0 if tied == 1 and opened <= 1 else "spare-check-bad-used: no tie net found for " + spare[0])' \
	  $(FINAL_DEF) $(SPARE_BAD_USED_DEF) $(SPARE_USED) > $(CHECK_DIR)/spares_bad_used.pin
	@echo "spare-check-bad-used: $(SPARE_BAD_USED_DEF), $$(cat $(CHECK_DIR)/spares_bad_used.pin) back on its tie net"
	@! python3 scripts/check_spares.py $(SPARE_BAD_USED_DEF) $(SPARE_RECORD) --netlist $(FINAL_NETLIST) $(SPARE_OPTIONS) \
	  --max-distance $(SPARE_MAX_DISTANCE) --report $(CHECK_DIR)/spares_bad_used.txt > /dev/null 2>&1 \
	  || { echo "spare-check-bad-used: the check passed the broken copy"; exit 1; }
	@grep -E '^FAIL|^spare-check:' $(CHECK_DIR)/spares_bad_used.txt
	@grep -q "^FAIL $$(cat $(CHECK_DIR)/spares_bad_used.pin) is used but on tie net" $(CHECK_DIR)/spares_bad_used.txt \
	  || { echo "spare-check-bad-used: the check missed the used spare on its tie net"; exit 1; }

# A used spare keeps on its tie net the inputs that a "tie INST/PIN net NAME"
# line of the patch names. A copy of the final DEF with one input of a used
# spare back on its tie net passes with a copy of the patch that ties that
# input in place of its break and connect lines, and fails with the patch
# itself, which must name the pin.
SPARE_TIED_PIN   ?= spare_07_oa21/A2
SPARE_TIED_DEF   ?= $(CHECK_DIR)/spares_tied.def
SPARE_TIED_PATCH ?= $(CHECK_DIR)/spares_tied_patch.txt

spare-check-tied:
	@test -n "$(FINAL_DEF)" || { echo "spare-check-tied: no layout DEF in $(PNR_DIR)"; exit 1; }
	@test -n "$(SPARE_USED)" || { echo "spare-check-tied: SPARE_USED names no ECO patch"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@python3 -c 'import re, sys; \
	  sys.dont_write_bytecode = True; \
	  sys.path.insert(0, "scripts"); \
	  import check_spares; \
	  spare, pin = sys.argv[3].rsplit("/", 1); \
	  macros = check_spares.read_lefs(check_spares.lef_files([])); \
	  text = open(sys.argv[1]).read(); \
	  tie = "spare_" + check_spares.SPARE.match(spare).group(1) + "_tie"; \
	  tie_master = re.search(r"\n    - " + tie + r" (\S+) ", text).group(1); \
	  tie += " " + [name for name, info in macros[tie_master]["pins"].items() if info["direction"] == "OUTPUT"][0]; \
	  start = text.index("\nNETS "); \
	  nets = text[start:]; \
	  tie_net = re.search(r"\n    - (\S+) [^;]*?\( " + tie + r" \)", nets).group(1); \
	  nets, opened = re.subn(r" \( " + re.escape(spare) + " " + pin + r" \)", "", nets, count=1); \
	  nets, tied = re.subn(r"(\( " + tie + r" \))", r"\1 ( " + spare + " " + pin + " )", nets, count=1); \
	  open(sys.argv[2], "w").write(text[:start] + nets); \
	  patch = [line for line in open(sys.argv[4]) \
	           if line.split()[:2] not in (["break", sys.argv[3]], ["connect", sys.argv[3]])]; \
	  patch.append("tie        " + sys.argv[3].ljust(23) + "net " + tie_net + "\n"); \
	  open(sys.argv[5], "w").writelines(patch); \
	  sys.exit(0 if opened == tied == 1 else "spare-check-tied: " + sys.argv[3] + " or its tie net not found")' \
	  $(FINAL_DEF) $(SPARE_TIED_DEF) $(SPARE_TIED_PIN) $(SPARE_USED) $(SPARE_TIED_PATCH)
	@echo "spare-check-tied: $(SPARE_TIED_DEF), $(SPARE_TIED_PIN) on its tie net, tied in $(SPARE_TIED_PATCH)"
	@python3 scripts/check_spares.py $(SPARE_TIED_DEF) $(SPARE_RECORD) --netlist $(FINAL_NETLIST) --used $(SPARE_TIED_PATCH) \
	  $(if $(SPARE_DONT_TOUCH),--dont-touch $(SPARE_DONT_TOUCH)) $(if $(SPARE_FREE_RUNNING),--free-running $(SPARE_FREE_RUNNING)) \
	  --max-distance $(SPARE_MAX_DISTANCE) --report $(CHECK_DIR)/spares_tied.txt > /dev/null 2>&1 \
	  || { grep -E '^FAIL|^spare-check:' $(CHECK_DIR)/spares_tied.txt; echo "spare-check-tied: the check failed the tied input"; exit 1; }
	@grep -E "^  $$(dirname $(SPARE_TIED_PIN)) |^spare-check:" $(CHECK_DIR)/spares_tied.txt

spare-check-bad-tied: spare-check-tied
	@echo "spare-check-bad-tied: $(SPARE_TIED_DEF) against $(SPARE_USED), which does not tie $(SPARE_TIED_PIN)"
	@! python3 scripts/check_spares.py $(SPARE_TIED_DEF) $(SPARE_RECORD) --netlist $(FINAL_NETLIST) $(SPARE_OPTIONS) \
	  --max-distance $(SPARE_MAX_DISTANCE) --report $(CHECK_DIR)/spares_bad_tied.txt > /dev/null 2>&1 \
	  || { echo "spare-check-bad-tied: the check passed the input that the patch does not tie"; exit 1; }
	@grep -E '^FAIL|^spare-check:' $(CHECK_DIR)/spares_bad_tied.txt
	@grep -q "^FAIL $(SPARE_TIED_PIN) is used but on tie net" $(CHECK_DIR)/spares_bad_tied.txt \
	  || { echo "spare-check-bad-tied: the check missed the input on its tie net"; exit 1; }

# Free-running spare flops. The list below stands in for a release's own:
# spare_06_flop is on an ungated hclk leaf of release 1.5. The bad copy of
# the final DEF moves the first listed flop's clock pin onto the output of
# an hclk clock gate, and the check must name that gate.
SPARE_FREE_TEST      ?= spare_06_flop hclk
SPARE_FREE_TEST_LIST  = $(CHECK_DIR)/free_running_spares.txt
SPARE_BAD_GATE       ?= u_ahb_regs.u_shadow_gate.u_icg
SPARE_GATED_DEF      ?= $(CHECK_DIR)/spares_gated.def

define spare_free_test_list
@mkdir -p $(CHECK_DIR)
@echo '# Spare flops on free-running leaves, NAME DOMAIN' > $(SPARE_FREE_TEST_LIST)
@printf '%s %s\n' $(SPARE_FREE_TEST) >> $(SPARE_FREE_TEST_LIST)
endef

spare-check-free-running:
	@test -n "$(FINAL_DEF)" || { echo "spare-check-free-running: no layout DEF in $(PNR_DIR)"; exit 1; }
	$(spare_free_test_list)
	@python3 scripts/check_spares.py $(FINAL_DEF) $(SPARE_RECORD) --netlist $(FINAL_NETLIST) $(SPARE_ECO_OPTIONS) \
	  --free-running $(SPARE_FREE_TEST_LIST) --max-distance $(SPARE_MAX_DISTANCE) \
	  --report $(CHECK_DIR)/spares_free_running.txt > /dev/null 2>&1 \
	  || { grep -E '^FAIL|^spare-check:' $(CHECK_DIR)/spares_free_running.txt; exit 1; }
	@sed -n '/listed as free-running/,$$p' $(CHECK_DIR)/spares_free_running.txt | grep -v '^$$'

spare-check-bad-gated:
	@test -n "$(FINAL_DEF)" || { echo "spare-check-bad-gated: no layout DEF in $(PNR_DIR)"; exit 1; }
	$(spare_free_test_list)
	@python3 -c 'import re, sys; \
	  sys.dont_write_bytecode = True; \
	  sys.path.insert(0, "scripts"); \
	  import check_spares; \
	  flop = check_spares.read_free_running(sys.argv[3])[0][0]; \
	  text = open(sys.argv[1]).read(); \
	  start = text.index("\nNETS "); \
	  nets, taken = re.subn(r" \( " + re.escape(flop) + r" CLK \)", "", text[start:], count=1); \
	  nets, moved = re.subn(r"(\( " + re.escape(sys.argv[4]) + r" GCLK \))", r"\1 ( " + flop + " CLK )", nets, count=1); \
	  open(sys.argv[2], "w").write(text[:start] + nets); \
	  print(flop); \
	  sys.exit(0 if taken == moved == 1 else "spare-check-bad-gated: " + flop + " or " + sys.argv[4] + " not found")' \
	  $(FINAL_DEF) $(SPARE_GATED_DEF) $(SPARE_FREE_TEST_LIST) $(SPARE_BAD_GATE) > $(CHECK_DIR)/spares_gated.flop
	@echo "spare-check-bad-gated: $(SPARE_GATED_DEF), $$(cat $(CHECK_DIR)/spares_gated.flop)/CLK on the output of $(SPARE_BAD_GATE)"
	@! python3 scripts/check_spares.py $(SPARE_GATED_DEF) $(SPARE_RECORD) --netlist $(FINAL_NETLIST) $(SPARE_ECO_OPTIONS) \
	  --free-running $(SPARE_FREE_TEST_LIST) --max-distance $(SPARE_MAX_DISTANCE) \
	  --report $(CHECK_DIR)/spares_gated.txt > /dev/null 2>&1 \
	  || { echo "spare-check-bad-gated: the check passed the gated flop"; exit 1; }
	@grep -E '^FAIL|^spare-check:' $(CHECK_DIR)/spares_gated.txt
	@grep -q "^FAIL $$(cat $(CHECK_DIR)/spares_gated.flop)/CLK .* behind clock gate $(SPARE_BAD_GATE) " $(CHECK_DIR)/spares_gated.txt \
	  || { echo "spare-check-bad-gated: the check missed $(SPARE_BAD_GATE)"; exit 1; }

endif

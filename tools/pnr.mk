# ----------------------------------------------------------------------------
# pnr.mk  Layout stage rules for the place-and-route tool
# ----------------------------------------------------------------------------

PNR_DIR       ?= build/pnr
PNR_NETLIST   ?= $(SYNTH_DIR)/eqf.v
PNR_SDC       ?= constraints/eqf_func.sdc
PNR_SHIFT_SDC ?= constraints/eqf_shift.sdc
PNR_THREADS   := 4

# A later release's own settings file, read after flow/config.tcl, and a
# workload activity file for the power report of the clock tree stage
FLOW_SETTINGS  ?=
POWER_ACTIVITY ?=
PIN_SOURCE_DEF ?=
PIN_ORDER_DEF  ?=

PNR_TOOL      := laypnr -exit -no_splash -threads $(PNR_THREADS)
PNR_SHARED    := flow/config.tcl flow/common.tcl $(FLOW_SETTINGS)
PNR_ENV       := BUILD_DIR=$(PNR_DIR) NETLIST=$(PNR_NETLIST) SDC=$(PNR_SDC) SHIFT_SDC=$(PNR_SHIFT_SDC) \
                 FLOW_SETTINGS="$(FLOW_SETTINGS)" POWER_ACTIVITY=$(POWER_ACTIVITY) PIN_SOURCE_DEF=$(PIN_SOURCE_DEF) \
                 PIN_ORDER_DEF=$(PIN_ORDER_DEF)

# Lines of each stage's log that are shown after it
PNR_EXCERPT   := ^metric |^(check|floorplan|pin_order|scan_swap|scan_stitch|scan_restitch|spares|cts|route|eco|leakage):|FLOW-FAIL|^\[ERROR

CLEAN_DIRS    += $(PNR_DIR)

.PHONY: FORCE leakage views

# ============================================================================
# Stages
# ============================================================================

# $(1) stage, $(2) script, $(3) inputs besides the script and the shared files
#
# The stamp holds a hash of every input and is rewritten only when one of
# them changes, so the stage reruns on a change of content, not of date.
define pnr_stage
$(PNR_DIR)/$(1).inputs: flow/$(2) $(PNR_SHARED) $(PNR_SDC) $(PNR_SHIFT_SDC) $(3) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; sha256sum flow/$(2) $(PNR_SHARED) $(PNR_SDC) $(PNR_SHIFT_SDC) $(3) > $$$$new; \
	  cmp -s $$$$new $$@ && rm $$$$new || mv $$$$new $$@

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).inputs
	@mkdir -p $(PNR_DIR)/logs
	@start=$$$$(date +%s); \
	$(PNR_ENV) $(PNR_TOOL) -log $(PNR_DIR)/logs/$(1).log flow/$(2) > /dev/null 2>&1; \
	status=$$$$?; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(PNR_DIR)/logs/$(1).log; \
	grep -E '$(PNR_EXCERPT)' $(PNR_DIR)/logs/$(1).log; \
	test $$$$status -eq 0 && test -s $$@
endef

$(eval $(call pnr_stage,1_floorplan,floorplan.tcl,$(PNR_NETLIST) $(PIN_SOURCE_DEF) flow/pin_order.tcl $(PIN_ORDER_DEF)))
$(eval $(call pnr_stage,2_scan_swap,scan_swap.tcl,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call pnr_stage,3_pdn,pdn.tcl,$(PNR_DIR)/2_scan_swap.odb))
$(eval $(call pnr_stage,4_place,place.tcl,$(PNR_DIR)/3_pdn.odb))
$(eval $(call pnr_stage,5_scan_stitch,scan_stitch.tcl,$(PNR_DIR)/4_place.odb))
$(eval $(call pnr_stage,6_detail,detail.tcl,$(PNR_DIR)/5_scan_stitch.odb flow/spares.tcl))
# A release that stitches the scan chains again after the tree (its settings
# set scan_restitch 1, and its make call PNR_RESTITCH=1) ends the clock tree
# stage ahead of hold repair, stitches in a stage of its own and repairs hold
# in a third
PNR_RESTITCH  ?= 0
ifeq ($(PNR_RESTITCH),1)
$(eval $(call pnr_stage,7_tree,cts.tcl,$(PNR_DIR)/6_detail.odb))
$(eval $(call pnr_stage,7_restitch,scan_restitch.tcl,$(PNR_DIR)/7_tree.odb flow/spares.tcl))
$(eval $(call pnr_stage,7_cts,hold.tcl,$(PNR_DIR)/7_restitch.odb))
$(PNR_DIR)/7_restitch.def $(PNR_DIR)/7_restitch.v: $(PNR_DIR)/7_restitch.odb
else
$(eval $(call pnr_stage,7_cts,cts.tcl,$(PNR_DIR)/6_detail.odb))
endif
$(eval $(call pnr_stage,8_route,route.tcl,$(PNR_DIR)/7_cts.odb))
# A release whose settings give gate_split_slew (and whose make call gives
# PNR_GATE_SPLIT=1) splits clock gates after the route, and the ECO stage
# starts from that stage
PNR_GATE_SPLIT ?= 0
ifeq ($(PNR_GATE_SPLIT),1)
$(eval $(call pnr_stage,8_gate_split,gate_split.tcl,$(PNR_DIR)/8_route.odb))
$(eval $(call pnr_stage,9_eco,eco.tcl,$(PNR_DIR)/8_gate_split.odb))
$(PNR_DIR)/8_gate_split.def $(PNR_DIR)/8_gate_split.v $(PNR_DIR)/8_gate_split.spef: $(PNR_DIR)/8_gate_split.odb
else
$(eval $(call pnr_stage,9_eco,eco.tcl,$(PNR_DIR)/8_route.odb))
endif
$(eval $(call pnr_stage,10_leakage,leakage.tcl,$(PNR_DIR)/9_eco.odb $(PNR_DIR)/9_eco.spef))

# DEF and netlist files come with their stage's database
$(PNR_DIR)/3_pdn.def: $(PNR_DIR)/3_pdn.odb
$(PNR_DIR)/4_place.def $(PNR_DIR)/4_place.v: $(PNR_DIR)/4_place.odb
$(PNR_DIR)/5_scan_stitch.def $(PNR_DIR)/5_scan_stitch.v: $(PNR_DIR)/5_scan_stitch.odb
$(PNR_DIR)/6_detail.def $(PNR_DIR)/6_detail.v: $(PNR_DIR)/6_detail.odb
$(PNR_DIR)/7_cts.def $(PNR_DIR)/7_cts.v: $(PNR_DIR)/7_cts.odb
$(PNR_DIR)/8_route.def $(PNR_DIR)/8_route.v $(PNR_DIR)/8_route.spef: $(PNR_DIR)/8_route.odb
$(PNR_DIR)/9_eco.def $(PNR_DIR)/9_eco.v $(PNR_DIR)/9_eco.spef: $(PNR_DIR)/9_eco.odb
$(PNR_DIR)/10_leakage.def $(PNR_DIR)/10_leakage.v $(PNR_DIR)/10_leakage.spef: $(PNR_DIR)/10_leakage.odb

leakage: $(PNR_DIR)/10_leakage.odb

# ============================================================================
# Hand-off views
# ============================================================================

# The stage whose layout is handed off. The GDS of the top Makefile must come
# from the same stage.
PNR_FINAL_STAGE ?= 10_leakage

VIEWS_DIR       ?= build/views
VIEWS_CORNERS   := SS FF
VIEWS_MODES     := func shift
VIEWS_SOURCE    := $(PNR_DIR)/$(PNR_FINAL_STAGE)
VIEWS_ENV       := $(PNR_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEWS_STAGE=$(PNR_FINAL_STAGE)
VIEWS_INPUTS    := flow/views.tcl $(PNR_SHARED) $(VIEWS_SOURCE).odb
VIEWS_RUN       := openroad -no_init -no_splash -exit -threads 2
VIEWS_STA       := sta -no_init -no_splash -exit -threads 2

VIEWS_LAYOUT    := $(addprefix $(VIEWS_DIR)/,eqf_top.lef eqf_top.v eqf_top_lvs.v eqf_top_chains.txt)
VIEWS_MODELS    := $(foreach corner,$(VIEWS_CORNERS),eqf_top_$(corner).lib eqf_top_shift_$(corner).lib)
VIEWS_SDCS      := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),eqf_$(mode)_$(corner).sdc))

# Small text views that are committed in views/. The GDS, the netlists and
# the SPEF are left to make views.
VIEWS_COMMITTED := eqf_top.lef eqf_top_chains.txt $(VIEWS_MODELS) $(VIEWS_SDCS)

# The checks read the views in VIEW_IN and write their reports to
# VIEWS_CHECK_DIR, so that a copy of the views elsewhere can be checked alone.
VIEW_IN         ?= $(VIEWS_DIR)
VIEWS_CHECK_DIR ?= $(VIEWS_DIR)/logs
VIEWS_CHECKS    := abstract models netlist lvs_netlist spef gds scan \
                   $(foreach sdc,$(VIEWS_SDCS),sdc_$(basename $(sdc)))

.PHONY: views views-update

views: $(VIEWS_DIR)/views_check.txt

# Abstract, netlists and scan chains, from one session on the final database
$(VIEWS_LAYOUT) &: $(VIEWS_INPUTS)
	@mkdir -p $(VIEWS_DIR)/logs
	@$(VIEWS_ENV) VIEW=layout $(PNR_TOOL) -log $(VIEWS_DIR)/logs/layout.log flow/views.tcl > /dev/null 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/logs/layout.log; exit 1; }
	@grep -E '^views:|FLOW-FAIL' $(VIEWS_DIR)/logs/layout.log
	@for view in $(VIEWS_LAYOUT); do test -s $$view || exit 1; done

# Each mode and corner's model is written in a session of its own. The stem
# is the corner, or shift_ and the corner.
$(VIEWS_DIR)/eqf_top_%.lib: $(VIEWS_INPUTS) $(VIEWS_SOURCE).spef $(PNR_SDC) $(PNR_SHIFT_SDC)
	@mkdir -p $(VIEWS_DIR)/logs
	@$(VIEWS_ENV) VIEW=model MODE=$(if $(filter shift_%,$*),shift,func) CORNER=$(lastword $(subst _, ,$*)) \
	    $(PNR_TOOL) -log $(VIEWS_DIR)/logs/model_$*.log flow/views.tcl > /dev/null 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/logs/model_$*.log; exit 1; }
	@grep -E '^views:|FLOW-FAIL|LPN-0006' $(VIEWS_DIR)/logs/model_$*.log
	@test -s $@

# The layout's constraints of a mode, func or shift
mode_sdc = $(if $(filter shift,$(1)),$(PNR_SHIFT_SDC),$(PNR_SDC))

# Hand-off constraints of one mode and corner (stem func_SS and so on), with
# sign-off's budgets written out as numbers
# REFERENCE_NETLIST, where given, is read in place of the DEF (see the script)
REFERENCE_NETLIST ?=

$(VIEWS_DIR)/eqf_%.sdc: scripts/handoff_sdc.tcl scripts/check_common.tcl $(PNR_SDC) $(PNR_SHIFT_SDC) \
                        $(VIEWS_SOURCE).def $(VIEWS_SOURCE).spef $(REFERENCE_NETLIST)
	@mkdir -p $(VIEWS_DIR)/logs
	@MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) REFERENCE_NETLIST=$(REFERENCE_NETLIST) \
	  SDC=$(call mode_sdc,$(firstword $(subst _, ,$*))) DEF=$(VIEWS_SOURCE).def SPEF=$(VIEWS_SOURCE).spef OUTPUT=$@ \
	  $(if $(REFERENCE_NETLIST),$(VIEWS_STA),$(VIEWS_RUN)) scripts/handoff_sdc.tcl > $(VIEWS_DIR)/logs/handoff_$*.log 2>&1 \
	  || { grep -v '^\[INFO' $(VIEWS_DIR)/logs/handoff_$*.log | tail -20; exit 1; }
	@grep -E '^handoff:' $(VIEWS_DIR)/logs/handoff_$*.log

# The copies follow their source's content, not its date, because a copy
# from another layout can be newer than the source
$(VIEWS_DIR)/eqf_top.spef: $(VIEWS_SOURCE).spef FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

$(VIEWS_DIR)/eqf_top.gds: $(PNR_DIR)/final.gds FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

# ----------------------------------------------------------------------------
# Read-back checks
# ----------------------------------------------------------------------------

# $(1) report name, $(2) check, $(3) tool, $(4) environment
define views_check
	@mkdir -p $(VIEWS_CHECK_DIR)
	@VIEW_CHECK=$(2) REPORT=$(VIEWS_CHECK_DIR)/check_$(1).txt $(4) \
	  $(3) scripts/check_views.tcl > $(VIEWS_CHECK_DIR)/check_$(1).log 2>&1 \
	  || { grep -v '^\[INFO\|STA-1212\|^Warning 1212' $(VIEWS_CHECK_DIR)/check_$(1).log | tail -20; exit 1; }
endef

VIEWS_CHECKED   := scripts/check_views.tcl scripts/check_common.tcl

# The stitch report of the chains' last stitch
SCAN_CHAIN_REPORT ?= $(PNR_DIR)/reports/$(if $(filter 1,$(PNR_RESTITCH)),7,5)_scan_chains.rpt

$(VIEWS_CHECK_DIR)/check_abstract.txt: $(VIEWS_CHECKED) $(VIEW_IN)/eqf_top.lef $(VIEW_IN)/eqf_top.v $(VIEWS_SOURCE).def
	$(call views_check,abstract,abstract,$(VIEWS_RUN),NETLIST=$(VIEW_IN)/eqf_top.v LEF=$(VIEW_IN)/eqf_top.lef DEF=$(VIEWS_SOURCE).def)

$(VIEWS_CHECK_DIR)/check_models.txt: $(VIEWS_CHECKED) $(addprefix $(VIEW_IN)/,$(VIEWS_MODELS)) $(VIEW_IN)/eqf_top.v
	$(call views_check,models,models,$(VIEWS_STA),NETLIST=$(VIEW_IN)/eqf_top.v \
	  SS_LIB=$(VIEW_IN)/eqf_top_SS.lib FF_LIB=$(VIEW_IN)/eqf_top_FF.lib \
	  SHIFT_SS_LIB=$(VIEW_IN)/eqf_top_shift_SS.lib SHIFT_FF_LIB=$(VIEW_IN)/eqf_top_shift_FF.lib)

$(VIEWS_CHECK_DIR)/check_netlist.txt: $(VIEWS_CHECKED) $(VIEW_IN)/eqf_top.v
	$(call views_check,netlist,netlist,$(VIEWS_STA),NETLIST=$(VIEW_IN)/eqf_top.v)

$(VIEWS_CHECK_DIR)/check_lvs_netlist.txt: $(VIEWS_CHECKED) $(VIEW_IN)/eqf_top_lvs.v $(VIEWS_SOURCE).def
	$(call views_check,lvs_netlist,lvs_netlist,$(VIEWS_RUN),NETLIST=$(VIEW_IN)/eqf_top_lvs.v DEF=$(VIEWS_SOURCE).def)

$(VIEWS_CHECK_DIR)/check_spef.txt: $(VIEWS_CHECKED) $(VIEW_IN)/eqf_top.spef $(VIEW_IN)/eqf_top.v
	$(call views_check,spef,spef,$(VIEWS_STA),NETLIST=$(VIEW_IN)/eqf_top.v SPEF=$(VIEW_IN)/eqf_top.spef)

$(VIEWS_CHECK_DIR)/check_gds.txt: scripts/check_gds.py $(VIEW_IN)/eqf_top.gds $(VIEWS_SOURCE).def
	@mkdir -p $(@D)
	@python3 scripts/check_gds.py $(VIEW_IN)/eqf_top.gds $(VIEWS_SOURCE).def eqf_top $@ > $(@:.txt=.log) 2>&1 \
	  || { tail -5 $(@:.txt=.log); exit 1; }

# The chain lengths are held against the stitch report as well
$(VIEWS_CHECK_DIR)/check_scan.txt: $(VIEWS_CHECKED) scripts/scan_lengths.py $(VIEW_IN)/eqf_top_chains.txt \
                                   $(VIEW_IN)/eqf_top.v $(SCAN_CHAIN_REPORT)
	@mkdir -p $(@D)
	@python3 scripts/scan_lengths.py $(SCAN_CHAIN_REPORT) $(VIEW_IN)/eqf_top.v $(VIEWS_CHECK_DIR)/chain_lengths.args
	$(call views_check,scan,scan,$(VIEWS_STA),NETLIST=$(VIEW_IN)/eqf_top.v CHAINS=$(VIEW_IN)/eqf_top_chains.txt \
	  LENGTHS=$(VIEWS_CHECK_DIR)/chain_lengths.args)

# Port slacks of the sign-off constraints with sign-off's SDC procedures, the
# reference of each hand-off file (stem func_SS and so on)
$(VIEWS_CHECK_DIR)/slacks_signoff_%.tsv: $(VIEWS_CHECKED) $(PNR_SDC) $(PNR_SHIFT_SDC) $(VIEW_IN)/eqf_top.v $(VIEW_IN)/eqf_top.spef
	$(call views_check,signoff_$*,port_slacks,$(VIEWS_STA),CORNER=$(lastword $(subst _, ,$*)) \
	  NETLIST=$(VIEW_IN)/eqf_top.v SPEF=$(VIEW_IN)/eqf_top.spef SDC=$(call mode_sdc,$(firstword $(subst _, ,$*))) SLACKS=$@)

$(VIEWS_CHECK_DIR)/check_sdc_eqf_%.txt: $(VIEWS_CHECKED) $(VIEW_IN)/eqf_%.sdc $(VIEWS_CHECK_DIR)/slacks_signoff_%.tsv \
                                        $(VIEW_IN)/eqf_top.v $(VIEW_IN)/eqf_top.spef
	$(call views_check,sdc_eqf_$*,sdc,$(VIEWS_STA),CORNER=$(lastword $(subst _, ,$*)) \
	  NETLIST=$(VIEW_IN)/eqf_top.v SPEF=$(VIEW_IN)/eqf_top.spef SDC=$(VIEW_IN)/eqf_$*.sdc \
	  REFERENCE=$(VIEWS_CHECK_DIR)/slacks_signoff_$*.tsv SLACKS=$(VIEWS_CHECK_DIR)/slacks_handoff_$*.tsv)

# The views and slack files are named here, so that make keeps them
VIEW_FILES      := $(VIEWS_LAYOUT) $(addprefix $(VIEWS_DIR)/,$(VIEWS_MODELS) $(VIEWS_SDCS) eqf_top.spef eqf_top.gds)
VIEWS_SLACKS    := $(foreach sdc,$(VIEWS_SDCS),$(VIEWS_CHECK_DIR)/slacks_signoff_$(sdc:eqf_%.sdc=%).tsv)

$(VIEWS_DIR)/views_check.txt: $(foreach check,$(VIEWS_CHECKS),$(VIEWS_CHECK_DIR)/check_$(check).txt) \
                              $(VIEW_FILES) $(VIEWS_SLACKS)
	@cat $(foreach check,$(VIEWS_CHECKS),$(VIEWS_CHECK_DIR)/check_$(check).txt) > $@
	@cat $@

# Copies the checked text views into views/, byte for byte
views-update: $(VIEWS_DIR)/views_check.txt
	@mkdir -p views
	@for view in $(VIEWS_COMMITTED); do cp $(VIEWS_DIR)/$$view views/$$view || exit 1; done
	@echo "views-update: $(words $(VIEWS_COMMITTED)) views copied into views/"

FORCE:

# ============================================================================
# Workload power of a stage
# ============================================================================

POWER_STAGE ?= 7_cts

.PHONY: power-report

power-report: $(PNR_DIR)/$(POWER_STAGE).odb
	@test -n "$(POWER_ACTIVITY)" || { echo "power-report: POWER_ACTIVITY is not set"; exit 1; }
	@$(PNR_ENV) POWER_STAGE=$(POWER_STAGE) $(PNR_TOOL) -log $(PNR_DIR)/logs/power_$(POWER_STAGE).log flow/power.tcl > /dev/null 2>&1 \
	    || { grep -v WARNING $(PNR_DIR)/logs/power_$(POWER_STAGE).log | tail -20; exit 1; }
	@grep -E '^power:|FLOW-FAIL' $(PNR_DIR)/logs/power_$(POWER_STAGE).log

# ----------------------------------------------------------------------------
# pnr.mk  Layout stage rules for the place-and-route tool
# ----------------------------------------------------------------------------

PNR_DIR       ?= build/pnr
PNR_NETLIST   ?= $(SYNTH_DIR)/eqf.v
PNR_SDC       ?= constraints/eqf_func.sdc
PNR_SHIFT_SDC ?= constraints/eqf_shift.sdc
PNR_THREADS   := 4

PNR_TOOL      := laypnr -exit -no_splash -threads $(PNR_THREADS)
PNR_SHARED    := flow/config.tcl flow/common.tcl
PNR_ENV       := BUILD_DIR=$(PNR_DIR) NETLIST=$(PNR_NETLIST) SDC=$(PNR_SDC) SHIFT_SDC=$(PNR_SHIFT_SDC)

# Lines of each stage's log that are shown after it
PNR_EXCERPT   := ^metric |^(check|floorplan|scan_swap|scan_stitch|cts|route|eco|leakage):|FLOW-FAIL|^\[ERROR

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
	@sha256sum flow/$(2) $(PNR_SHARED) $(PNR_SDC) $(PNR_SHIFT_SDC) $(3) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(PNR_DIR)/$(1).odb: $(PNR_DIR)/$(1).inputs
	@mkdir -p $(PNR_DIR)/logs
	@start=$$$$(date +%s); \
	$(PNR_ENV) $(PNR_TOOL) -log $(PNR_DIR)/logs/$(1).log flow/$(2) > /dev/null 2>&1; \
	status=$$$$?; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(PNR_DIR)/logs/$(1).log; \
	grep -E '$(PNR_EXCERPT)' $(PNR_DIR)/logs/$(1).log; \
	test $$$$status -eq 0 && test -s $$@
endef

$(eval $(call pnr_stage,1_floorplan,floorplan.tcl,$(PNR_NETLIST)))
$(eval $(call pnr_stage,2_scan_swap,scan_swap.tcl,$(PNR_DIR)/1_floorplan.odb))
$(eval $(call pnr_stage,3_pdn,pdn.tcl,$(PNR_DIR)/2_scan_swap.odb))
$(eval $(call pnr_stage,4_place,place.tcl,$(PNR_DIR)/3_pdn.odb))
$(eval $(call pnr_stage,5_scan_stitch,scan_stitch.tcl,$(PNR_DIR)/4_place.odb))
$(eval $(call pnr_stage,6_detail,detail.tcl,$(PNR_DIR)/5_scan_stitch.odb))
$(eval $(call pnr_stage,7_cts,cts.tcl,$(PNR_DIR)/6_detail.odb))
$(eval $(call pnr_stage,8_route,route.tcl,$(PNR_DIR)/7_cts.odb))
$(eval $(call pnr_stage,9_eco,eco.tcl,$(PNR_DIR)/8_route.odb))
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

VIEWS_DIR     ?= build/views
VIEWS_CORNERS := SS FF
VIEWS_SOURCE  := $(PNR_DIR)/$(PNR_FINAL_STAGE)
VIEWS_ENV     := $(PNR_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEWS_STAGE=$(PNR_FINAL_STAGE)
VIEWS_INPUTS  := flow/views.tcl $(PNR_SHARED) $(VIEWS_SOURCE).odb
VIEW_FILES    := $(VIEWS_DIR)/eqf_top.lef $(VIEWS_DIR)/eqf_top.v \
                 $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/eqf_top_$(corner).lib) \
                 $(VIEWS_DIR)/eqf_top.spef $(VIEWS_DIR)/eqf_top.gds \
                 $(VIEWS_DIR)/eqf_func.sdc $(VIEWS_DIR)/eqf_shift.sdc
CHECK_RUN     := -no_init -no_splash -exit

views: $(VIEWS_DIR)/views_check.txt

$(VIEWS_DIR)/eqf_top.lef $(VIEWS_DIR)/eqf_top.v &: $(VIEWS_INPUTS)
	@mkdir -p $(VIEWS_DIR)/logs
	@$(VIEWS_ENV) VIEW=layout $(PNR_TOOL) -log $(VIEWS_DIR)/logs/layout.log flow/views.tcl > /dev/null 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/logs/layout.log; exit 1; }
	@grep -E '^views:|FLOW-FAIL' $(VIEWS_DIR)/logs/layout.log
	@test -s $(VIEWS_DIR)/eqf_top.lef && test -s $(VIEWS_DIR)/eqf_top.v

# Each corner's model is written in a session of its own
$(VIEWS_DIR)/eqf_top_%.lib: $(VIEWS_INPUTS) $(VIEWS_SOURCE).spef $(PNR_SDC)
	@mkdir -p $(VIEWS_DIR)/logs
	@$(VIEWS_ENV) VIEW=$* $(PNR_TOOL) -log $(VIEWS_DIR)/logs/model_$*.log flow/views.tcl > /dev/null 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/logs/model_$*.log; exit 1; }
	@grep -E '^views:|FLOW-FAIL|LPN-0006' $(VIEWS_DIR)/logs/model_$*.log
	@test -s $@

$(VIEWS_DIR)/eqf_top.spef: $(VIEWS_SOURCE).spef
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/eqf_top.gds: $(PNR_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The abstract is read back by openroad, the models by OpenSTA
$(VIEWS_DIR)/views_check.txt: scripts/check_views.tcl scripts/check_common.tcl $(VIEW_FILES) $(VIEWS_SOURCE).def
	@VIEW_CHECK=abstract NETLIST=$(VIEWS_DIR)/eqf_top.v LEF=$(VIEWS_DIR)/eqf_top.lef DEF=$(VIEWS_SOURCE).def \
	  REPORT=$(VIEWS_DIR)/logs/check_abstract.txt \
	  openroad $(CHECK_RUN) scripts/check_views.tcl > $(VIEWS_DIR)/logs/check_abstract.log 2>&1 \
	  || { grep -v '^\[INFO' $(VIEWS_DIR)/logs/check_abstract.log | tail -20; exit 1; }
	@VIEW_CHECK=models NETLIST=$(VIEWS_DIR)/eqf_top.v \
	  SS_LIB=$(VIEWS_DIR)/eqf_top_SS.lib FF_LIB=$(VIEWS_DIR)/eqf_top_FF.lib \
	  REPORT=$(VIEWS_DIR)/logs/check_models.txt \
	  sta $(CHECK_RUN) scripts/check_views.tcl > $(VIEWS_DIR)/logs/check_models.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/logs/check_models.log; exit 1; }
	@cat $(VIEWS_DIR)/logs/check_abstract.txt $(VIEWS_DIR)/logs/check_models.txt > $@
	@cat $@

FORCE:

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
PNR_EXCERPT   := ^metric |^(check|floorplan|scan_swap|scan_stitch|cts|route|eco):|FLOW-FAIL|^\[ERROR

CLEAN_DIRS    += $(PNR_DIR)

.PHONY: FORCE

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

# DEF and netlist files come with their stage's database
$(PNR_DIR)/3_pdn.def: $(PNR_DIR)/3_pdn.odb
$(PNR_DIR)/4_place.def $(PNR_DIR)/4_place.v: $(PNR_DIR)/4_place.odb
$(PNR_DIR)/5_scan_stitch.def $(PNR_DIR)/5_scan_stitch.v: $(PNR_DIR)/5_scan_stitch.odb
$(PNR_DIR)/6_detail.def $(PNR_DIR)/6_detail.v: $(PNR_DIR)/6_detail.odb
$(PNR_DIR)/7_cts.def $(PNR_DIR)/7_cts.v: $(PNR_DIR)/7_cts.odb
$(PNR_DIR)/8_route.def $(PNR_DIR)/8_route.v $(PNR_DIR)/8_route.spef: $(PNR_DIR)/8_route.odb
$(PNR_DIR)/9_eco.def $(PNR_DIR)/9_eco.v $(PNR_DIR)/9_eco.spef: $(PNR_DIR)/9_eco.odb

FORCE:

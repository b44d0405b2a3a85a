# ----------------------------------------------------------------------------
# eqcheck.mk  Equivalence of the netlists against the RTL
# ----------------------------------------------------------------------------

EQUIV_DIR      ?= build/eqcheck
EQUIV_WALL_S   ?= 3600
PLACED_NETLIST ?= $(or $(PNR_DIR),build/pnr)/6_detail.v

SRAM_MASTER    ?= fakeram_256x64

EQUIV_LIB_DIR := $(realpath $(FLOW_HOME)/platforms/asap7/lib/NLDM)
EQUIV_RTL     := $(wildcard rtl/*.sv)

# Every flavour at the slow corner, so any Vt mix of a later netlist is read
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
EQUIV_LIBS += $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 \
                  AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(EQUIV_LIB_DIR)/asap7sc7p5t_$(group).lib.gz))
EQUIV_LIBS += $(EQUIV_LIB_DIR)/$(SRAM_MASTER).lib

EQUIV_EMPTY   :=
EQUIV_LIBERTY := $(subst $(EQUIV_EMPTY) ,$(strip ,) ,$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))

.PHONY: equiv-synth equiv-placed

# ============================================================================
# One proof: $(1) name, $(2) netlist
# ============================================================================

# The checker refuses a path through the build link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below
define equiv_run
	rm -rf $(EQUIV_DIR)/$(1)
	mkdir -p $(EQUIV_DIR)/$(1)/in
	gatesyn ref --top eqf_top -G LANES=$(LANES) \
	    --lib $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib --lib $(EQUIV_LIB_DIR)/$(SRAM_MASTER).lib \
	    --remove-port scan_out --findings $(EQUIV_DIR)/$(1)/in/findings.txt \
	    -o $(EQUIV_DIR)/$(1)/in/ref.v $(EQUIV_RTL) > $(EQUIV_DIR)/$(1)/ref.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/$(1)/ref.log; exit 1; }
	python3 tools/drop_ports.py $(2) eqf_top $(EQUIV_DIR)/$(1)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/$(1)/in/stages
	golden_x=free; \
	if grep -Eq '^(x|undriven|full_case|parallel_case)[[:space:]]' $(EQUIV_DIR)/$(1)/in/findings.txt; then \
	    echo "RTL leaves values open, so they are taken as don't care:"; \
	    grep -E '^(x|undriven|full_case|parallel_case)[[:space:]]' $(EQUIV_DIR)/$(1)/in/findings.txt; \
	    golden_x=dont_care; \
	fi; \
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	    tools/eqcheck_job.yaml > $(EQUIV_DIR)/$(1)/job.yaml
	cd $$(realpath $(EQUIV_DIR)/$(1)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; tail -3 eqcheck.out; \
	if [ $$status -ne 0 ]; then echo "equivalence of $(1) not proved (exit $$status)"; exit 1; fi
endef

# ============================================================================
# Synthesized and placed netlists
# ============================================================================

equiv-synth: $(SYNTH_DIR)/eqf.v
	$(call equiv_run,synth,$(SYNTH_DIR)/eqf.v)

equiv-placed: $(PLACED_NETLIST) $(SYNTH_DIR)/eqf.v
	$(call equiv_run,placed,$(PLACED_NETLIST))

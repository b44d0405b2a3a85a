# ----------------------------------------------------------------------------
# eco.mk  Release 1.1 ECO on the released layout of 1.0
# ----------------------------------------------------------------------------

# The frozen tree builds release 1.0 as before. The ECO starts from its
# database after leakage recovery, and its RTL and bench are a patched copy
# of the whole tree in a folder of its own.
ECO_DIR           := build/eco
ECO_SRC           := $(ECO_DIR)/src
ECO_PATCHES       := eco/fault_column_rtl.patch eco/fault_column_bench.patch
ECO_REGISTERS     := eco/fault_column_registers.txt
ECO_NETLIST_PATCH := eco/fault_column_netlist.txt
ECO_PNR_DIR       := $(ECO_DIR)/pnr
ECO_VIEWS_DIR     := $(ECO_DIR)/views
ECO_CHECK_DIR     := $(ECO_DIR)/checks
ECO_FINAL_STAGE   := 6_fill
ECO_SIGNOFF_OUT   := build/signoff/eqf-eco

ECO_START         := build/pnr/10_leakage
ECO_FROZEN_SYNTH  := build/synth/eqf.v
ECO_SYNTH         := $(ECO_SRC)/build/synth/eqf.v

CLEAN_DIRS        += $(ECO_DIR)

.PHONY: eco-src eco-synth eco-netlist-check eco-patch-check eco-patch-update eco-patch-proof \
        eco-layout eco-gds eco-views eco-views-update eco-signoff eco-checks eco-check-floorplan eco-reference

# ============================================================================
# Patched copy of the tree
# ============================================================================

# The copy is made anew only when a committed file or a patch changes, so
# that its synthesis does not run again for nothing
# The committed files, from git where the checkout has it. Documents,
# records, views and sign-off settings are copied but not hashed, since the
# patched design does not read them.
ECO_FILES    := { git ls-files -z 2>/dev/null || find . \( -path ./build -o -path ./.git \) -prune -o -type f -printf '%P\0'; }
ECO_UNHASHED := ^(doc|runs|views|eco/views|fast/views|signoff|\.ci)/|^README

$(ECO_SRC)/tree.sha256: FORCE
	@mkdir -p $(ECO_DIR)
	@$(ECO_FILES) | grep -zEv '$(ECO_UNHASHED)' | xargs -0 sha256sum > $(ECO_DIR)/tree.sha256.new.$$$$; \
	new=$(ECO_DIR)/tree.sha256.new.$$$$; \
	if cmp -s $$new $@; then rm $$new; else \
	  rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && \
	  $(ECO_FILES) | rsync -a --from0 --files-from=- ./ $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	  done && \
	  (cd $(ECO_SRC) && python3 tests/gen_cases.py > gen_cases.log) && \
	  echo "eco-src: $(ECO_SRC) patched with $(ECO_PATCHES) and its cases written" && \
	  mv $$new $@; fi

eco-src: $(ECO_SRC)/tree.sha256

# ============================================================================
# Synthesis of the patched copy and its new registers
# ============================================================================

# The copy's own rules run inside it, because its scripts read rtl/*.sv
$(ECO_SYNTH): $(ECO_SRC)/tree.sha256
	$(MAKE) --no-print-directory -C $(ECO_SRC) synth
	@touch $@

eco-synth: $(ECO_SYNTH)

# Every register of the change must be in the netlist before anything uses it
eco-netlist-check: $(ECO_SYNTH) $(ECO_REGISTERS)
	@missing=0; \
	for register in $$(grep -v '^#' $(ECO_REGISTERS)); do \
	  grep -qF "\\$$register\$$_" $(ECO_SYNTH) || { echo "eco-netlist-check: $$register is not in $(ECO_SYNTH)"; missing=1; }; \
	done; \
	test $$missing -eq 0 && echo "eco-netlist-check: $$(grep -vc '^#' $(ECO_REGISTERS)) new registers found in $(ECO_SYNTH)"

# ============================================================================
# Netlist patch
# ============================================================================

ECO_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY := $(foreach vt,RVT LVT SLVT,$(ECO_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                 $(foreach group,INVBUF_$(vt)_SS_nldm_220122 SIMPLE_$(vt)_SS_nldm_211120 \
                   AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120,$(ECO_LIB_DIR)/asap7sc7p5t_$(group).lib.gz)) \
               $(ECO_LIB_DIR)/fakeram_256x64.lib

$(ECO_DIR)/netlist_patch.txt: scripts/eco_netlist_diff.py $(ECO_FROZEN_SYNTH) $(ECO_SYNTH) $(ECO_START).v | eco-netlist-check
	python3 scripts/eco_netlist_diff.py $(ECO_FROZEN_SYNTH) $(ECO_SYNTH) --layout $(ECO_START).v --released-evaluation \
	    --liberty $(ECO_LIBERTY) --title "Release 1.1 netlist patch, the fault column" \
	    --report $(ECO_DIR)/netlist_diff.txt --patch $@ > $(ECO_DIR)/netlist_diff.log
	@head -5 $(ECO_DIR)/netlist_diff.txt

# The committed patch is the one that the layout takes; it must equal the
# one that the netlists give now
eco-patch-check: $(ECO_DIR)/netlist_patch.txt
	@diff -q <(sed 1,3d $<) <(sed 1,3d $(ECO_NETLIST_PATCH)) > /dev/null \
	  || { echo "eco-patch-check: $(ECO_NETLIST_PATCH) differs from $<; make eco-patch-update"; exit 1; }
	@echo "eco-patch-check: $(ECO_NETLIST_PATCH) equals the patch written from the netlists"

eco-patch-update: $(ECO_DIR)/netlist_patch.txt
	@{ echo "# ----------------------------------------------------------------------------"; \
	   echo "# fault_column_netlist.txt  Release 1.1 netlist patch, the fault column"; \
	   echo "# ----------------------------------------------------------------------------"; \
	   sed 1,3d $<; } > $(ECO_NETLIST_PATCH)
	@echo "eco-patch-update: $(ECO_NETLIST_PATCH) written"

# The released layout's netlist with the patch applied is proved equal to
# the patched RTL from the two resets, with the hints of both syntheses
ECO_PROOF_DIR := $(ECO_DIR)/eqcheck

eco-patch-proof: $(ECO_NETLIST_PATCH) $(ECO_START).v $(ECO_SYNTH) scripts/eco_apply_netlist.py tools/eqcheck_job.yaml
	rm -rf $(ECO_PROOF_DIR)
	mkdir -p $(ECO_PROOF_DIR)/in
	python3 scripts/eco_apply_netlist.py $(ECO_START).v $(ECO_NETLIST_PATCH) $(ECO_DIR)/start_patched.v
	python3 tools/drop_ports.py $(ECO_DIR)/start_patched.v eqf_top $(ECO_PROOF_DIR)/in/net.v scan_out
	gatesyn ref --top eqf_top -G LANES=$(LANES) \
	    --lib $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib --lib $(EQUIV_LIB_DIR)/fakeram_256x64.lib \
	    --remove-port scan_out --findings $(ECO_PROOF_DIR)/in/findings.txt \
	    -o $(ECO_PROOF_DIR)/in/ref.v $(wildcard $(ECO_SRC)/rtl/*.sv) > $(ECO_PROOF_DIR)/ref.log 2>&1 \
	    || { tail -20 $(ECO_PROOF_DIR)/ref.log; exit 1; }
	cp -r $(dir $(ECO_FROZEN_SYNTH))stages $(ECO_PROOF_DIR)/in/stages
	cp -r $(dir $(ECO_SYNTH))stages $(ECO_PROOF_DIR)/in/stages_patched
	golden_x=free; \
	if grep -Eq '^(x|undriven|full_case|parallel_case)[[:space:]]' $(ECO_PROOF_DIR)/in/findings.txt; then golden_x=dont_care; fi; \
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@GOLDEN_X@|$$golden_x|" -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	    -e "s|^hints:.*|hints: ['in/stages', 'in/stages_patched']|" tools/eqcheck_job.yaml > $(ECO_PROOF_DIR)/job.yaml
	printf 'reset: {core_rst_n: 0, hresetn: 0}\nreset_cycles: 4\n' >> $(ECO_PROOF_DIR)/job.yaml
	cd $$(realpath $(ECO_PROOF_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; tail -3 $(ECO_PROOF_DIR)/eqcheck.out; \
	if [ $$status -ne 0 ]; then echo "eco-patch-proof: not proved (exit $$status)"; exit 1; fi

# ============================================================================
# Layout stages
# ============================================================================

ECO_SHARED := flow/config.tcl flow/common.tcl eco/config.tcl
ECO_ENV     = BUILD_DIR=$(ECO_PNR_DIR) START_ODB=$(ECO_START).odb START_SPEF=$(ECO_START).spef \
              ECO_PATCH=$(ECO_NETLIST_PATCH) SDC=$(PNR_SDC) SHIFT_SDC=$(PNR_SHIFT_SDC)

# $(1) stage, $(2) script, $(3) inputs besides the script and the shared
# files, $(4) more environment. Stages rerun on a change of content, as the
# flow's do. The tool and the constraints are set in pnr.mk, which is read
# after this file, so they are expanded when the recipe runs.
define eco_stage
$(ECO_PNR_DIR)/$(1).inputs: eco/$(2) $(ECO_SHARED) $(3) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; sha256sum eco/$(2) $(ECO_SHARED) $(3) > $$$$new; \
	  cmp -s $$$$new $$@ && rm $$$$new || mv $$$$new $$@

$(ECO_PNR_DIR)/$(1).odb: $(ECO_PNR_DIR)/$(1).inputs
	@mkdir -p $(ECO_PNR_DIR)/logs
	@start=$$$$(date +%s); \
	$$(ECO_ENV) $(4) $$(PNR_TOOL) -log $(ECO_PNR_DIR)/logs/$(1).log eco/$(2) > /dev/null 2>&1; \
	status=$$$$?; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee -a $(ECO_PNR_DIR)/logs/$(1).log; \
	grep -E '^eco:|^metric (cells|setup_SS|hold_FF)|FLOW-FAIL|^\[ERROR' $(ECO_PNR_DIR)/logs/$(1).log; \
	test $$$$status -eq 0 && test -s $$@
endef

$(eval $(call eco_stage,1_patch,patch.tcl,$(ECO_START).odb $(ECO_NETLIST_PATCH)))
$(eval $(call eco_stage,2_place,place.tcl,$(ECO_PNR_DIR)/1_patch.odb))
$(eval $(call eco_stage,3_scan,scan.tcl,$(ECO_PNR_DIR)/2_place.odb))
$(eval $(call eco_stage,4_route,route.tcl,$(ECO_PNR_DIR)/3_scan.odb))
$(eval $(call eco_stage,5_repair,repair.tcl,$(ECO_PNR_DIR)/4_route.odb))
$(eval $(call eco_stage,6_fill,fill.tcl,$(ECO_PNR_DIR)/5_repair.odb))

$(ECO_PNR_DIR)/6_fill.def $(ECO_PNR_DIR)/6_fill.v $(ECO_PNR_DIR)/6_fill.spef: $(ECO_PNR_DIR)/6_fill.odb

# The views' scan check reads the stitch report under the flow's name
$(ECO_PNR_DIR)/reports/5_scan_chains.rpt: $(ECO_PNR_DIR)/3_scan.odb
	cp $(ECO_PNR_DIR)/reports/eco_scan_chains.rpt $@

eco-layout: $(ECO_PNR_DIR)/$(ECO_FINAL_STAGE).odb

# The GDS and views rules of the flow serve, pointed at the ECO's folders
ECO_MAKE := $(MAKE) --no-print-directory PNR_DIR=$(ECO_PNR_DIR) PNR_FINAL_STAGE=$(ECO_FINAL_STAGE) \
            VIEWS_DIR=$(ECO_VIEWS_DIR) REFERENCE_NETLIST=$(ECO_VIEWS_DIR)/eqf_top.v

eco-gds: eco-layout
	$(ECO_MAKE) gds

eco-views: eco-gds $(ECO_PNR_DIR)/reports/5_scan_chains.rpt
	$(ECO_MAKE) views

# Copies the checked text views into eco/views/, byte for byte
eco-views-update: eco-views
	@mkdir -p eco/views
	@for view in $(VIEWS_COMMITTED); do cp $(ECO_VIEWS_DIR)/$$view eco/views/$$view || exit 1; done
	@echo "eco-views-update: $(words $(VIEWS_COMMITTED)) views copied into eco/views/"

# ============================================================================
# Sign-off and own checks of the ECO layout
# ============================================================================

ECO_CHECK_ENV := PNR_DIR=$(ECO_PNR_DIR) CHECK_DIR=$(ECO_CHECK_DIR) FINAL_DEF=$(ECO_PNR_DIR)/$(ECO_FINAL_STAGE).def \
                 FLOORPLAN_DEF=build/pnr/3_pdn.def SYNTH_NETLIST=$(ECO_SYNTH) \
                 CHAIN_REPORT=$(ECO_PNR_DIR)/reports/eco_scan_chains.rpt \
                 RESET_RTL="$(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))"

ECO_OWN_CHECKS := scan-sim reset-sim vt-report vt-paths utilization clock-gating

eco-signoff: eco-views eco-patch-check
	signoff run signoff/eqf_eco.toml --out $(ECO_SIGNOFF_OUT)

eco-checks: eco-layout
	@status=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check $(ECO_CHECK_ENV) || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-check-floorplan || status=1; \
	exit $$status

# Floorplan and scan targets of the ECO layout, against the released floorplan
eco-check-floorplan: scripts/check_floorplan.py build/pnr/3_pdn.def $(ECO_PNR_DIR)/$(ECO_FINAL_STAGE).def
	python3 scripts/check_floorplan.py --start build/pnr/3_pdn.def --placed $(ECO_PNR_DIR)/$(ECO_FINAL_STAGE).def

# ============================================================================
# Reference run
# ============================================================================

# The patched design through the whole 1.0 flow to routing, without the ECO,
# in a folder beside the copy, so that a new copy keeps it
eco-reference: $(ECO_SRC)/tree.sha256
	$(MAKE) --no-print-directory -C $(ECO_SRC) route PNR_DIR=../reference

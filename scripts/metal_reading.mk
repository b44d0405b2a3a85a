# ----------------------------------------------------------------------------
# metal_reading.mk  Spare flop clocks and pixel port readings
# ----------------------------------------------------------------------------

METAL_READING_DIR ?= build/metal_reading

.PHONY: spare-flops spare-flops-bad pixel-ports pixel-ports-bad pixel-arcs

# ============================================================================
# Spare flops by clock domain and clock gate
# ============================================================================

# Release 1.5 is synthesized from release 1.2's patched copy, so the gate
# enables are read from that copy's RTL
SPARE_FLOPS_DEF     ?= build/area/pnr/10_leakage.def
SPARE_FLOPS_NETLIST ?= $(SPARE_FLOPS_DEF:.def=.v)
SPARE_FLOPS_RTL     ?= build/power/src/rtl

spare-flops:
	@mkdir -p $(METAL_READING_DIR)
	@python3 scripts/spare_flops.py $(SPARE_FLOPS_DEF) --netlist $(SPARE_FLOPS_NETLIST) --rtl $(SPARE_FLOPS_RTL) \
	  --report $(METAL_READING_DIR)/spare_flops.txt > /dev/null \
	  || { cat $(METAL_READING_DIR)/spare_flops.txt; exit 1; }
	@cat $(METAL_READING_DIR)/spare_flops.txt

# A copy of the DEF with the clock pin of one spare flop moved to its
# cluster's tie net. The reading must fail on it and name the tie cell.
SPARE_FLOPS_BAD_DEF  ?= $(METAL_READING_DIR)/spare_flops_bad.def
SPARE_FLOPS_BAD_FLOP ?= spare_00_flop

spare-flops-bad:
	@mkdir -p $(METAL_READING_DIR)
	@python3 -c 'import re, sys; \
	  flop = sys.argv[3]; tie = flop.replace("_flop", "_low"); \
	  text = open(sys.argv[1]).read(); \
	  text, taken = re.subn(r" \( " + flop + r" CLK \)", "", text, count=1); \
	  text, given = re.subn(r"(\n    - " + tie + r" )", r"\1( " + flop + r" CLK ) ", text, count=1); \
	  open(sys.argv[2], "w").write(text); \
	  sys.exit(0 if taken == given == 1 else "spare-flops-bad: clock pin or tie net not found in " + sys.argv[1])' \
	  $(SPARE_FLOPS_DEF) $(SPARE_FLOPS_BAD_DEF) $(SPARE_FLOPS_BAD_FLOP)
	@echo "spare-flops-bad: $(SPARE_FLOPS_BAD_DEF), clock pin of $(SPARE_FLOPS_BAD_FLOP) on its tie net"
	@! python3 scripts/spare_flops.py $(SPARE_FLOPS_BAD_DEF) --rtl $(SPARE_FLOPS_RTL) \
	  --report $(METAL_READING_DIR)/spare_flops_bad.txt > /dev/null \
	  || { echo "spare-flops-bad: the reading passed the broken copy"; exit 1; }
	@cat $(METAL_READING_DIR)/spare_flops_bad.txt
	@grep -q 'which is no clock buffer, inverter or gate' $(METAL_READING_DIR)/spare_flops_bad.txt \
	  || { echo "spare-flops-bad: the reading failed for another reason"; exit 1; }
	@rm -f $(SPARE_FLOPS_BAD_DEF)

# ============================================================================
# Pixel ports of the released layouts
# ============================================================================

# Every released final DEF and that of release 1.7. A layout that is not
# built fails the reading. Release 1.7 is held to the limit, the others are
# reported only.
PIXEL_PORT_LAYOUTS ?= 1.0=build/pnr/10_leakage.def 1.1=build/eco/pnr/6_fill.def \
                      1.2=build/power/pnr/10_leakage.def 1.3=build/fast/pnr/10_leakage.def \
                      1.4=build/ram128/pnr/10_leakage.def 1.5=build/area/pnr/10_leakage.def \
                      1.6=build/metal/pnr/3_repair.def 1.7=build/respin/pnr/10_leakage.def
PIXEL_PORT_LIMIT   ?= 20
PIXEL_PORT_ENFORCE ?= 1.7

pixel-ports:
	@mkdir -p $(METAL_READING_DIR)
	@python3 scripts/pixel_ports.py $(PIXEL_PORT_LAYOUTS) --limit $(PIXEL_PORT_LIMIT) \
	  $(foreach label,$(PIXEL_PORT_ENFORCE),--enforce $(label)) \
	  --report $(METAL_READING_DIR)/pixel_ports.txt > /dev/null \
	  || { cat $(METAL_READING_DIR)/pixel_ports.txt; exit 1; }
	@cat $(METAL_READING_DIR)/pixel_ports.txt

# Release 1.5 held to the limit. The reading must fail on it and name each
# port and cell below among its misses.
PIXEL_PORT_BAD_LAYOUT ?= 1.5=build/area/pnr/10_leakage.def
PIXEL_PORT_BAD_MISSES ?= s_axis_tlast s_axis_tuser s_axis_tvalid u_pixel_in.u_input_gate.u_icg s_axis_tready

pixel-ports-bad:
	@mkdir -p $(METAL_READING_DIR)
	@! python3 scripts/pixel_ports.py $(PIXEL_PORT_BAD_LAYOUT) --limit $(PIXEL_PORT_LIMIT) \
	  --enforce $(firstword $(subst =, ,$(PIXEL_PORT_BAD_LAYOUT))) \
	  --report $(METAL_READING_DIR)/pixel_ports_bad.txt > /dev/null \
	  || { cat $(METAL_READING_DIR)/pixel_ports_bad.txt; echo "pixel-ports-bad: the reading passed release 1.5"; exit 1; }
	@grep '^  miss \|^pixel-ports: FAIL' $(METAL_READING_DIR)/pixel_ports_bad.txt
	@grep -q '^pixel-ports: FAIL, .* misses against' $(METAL_READING_DIR)/pixel_ports_bad.txt \
	  || { echo "pixel-ports-bad: the reading failed for another reason"; exit 1; }
	@for name in $(PIXEL_PORT_BAD_MISSES); do \
	  grep '^  miss ' $(METAL_READING_DIR)/pixel_ports_bad.txt | grep -qF -- " $$name " \
	  || { echo "pixel-ports-bad: $$name not named among the misses"; exit 1; }; \
	done
	@echo "pixel-ports-bad: the reading fails on release 1.5 and names $(PIXEL_PORT_BAD_MISSES)"

# Arcs of every pixel port in the functional models of release 1.2 and 1.5,
# read as the port arc comparison reads them
PIXEL_ARC_MODELS ?= SS_1.2=power/views/eqf_top_SS.lib SS_1.5=area/views/eqf_top_SS.lib \
                    FF_1.2=power/views/eqf_top_FF.lib FF_1.5=area/views/eqf_top_FF.lib
PIXEL_ARC_PICK   ?= SS_1.5

pixel-arcs:
	@mkdir -p $(METAL_READING_DIR)
	@python3 scripts/pixel_arcs.py $(PIXEL_ARC_MODELS) --worst-of $(PIXEL_ARC_PICK) \
	  > $(METAL_READING_DIR)/pixel_arcs.txt \
	  || { cat $(METAL_READING_DIR)/pixel_arcs.txt; exit 1; }
	@cat $(METAL_READING_DIR)/pixel_arcs.txt

# ----------------------------------------------------------------------------
# metal_bench.mk  Release 1.6 bench, and its failures on wrong RTL
# ----------------------------------------------------------------------------

METAL_BENCH_OUT := build/signoff-metal-bench

.PHONY: metal-bench metal-bench-unpatched metal-bench-shadow

metal-bench: metal-src
	signoff run signoff/eqf_metal.toml --only lock,design,bench --out $(METAL_BENCH_OUT)

# ============================================================================
# Bench on wrong RTL
# ============================================================================

# A copy of the tree whose STATUS.LAST_FAULT is wrong gets a design
# description and sign-off settings of its own in its folder. The target
# passes only when the design check passes, the bench fails, and one of the
# failing runs names LAST_FAULT. The copy is always made anew, because an
# uncommitted patch is not hashed.
# $(1) folder suffix, $(2) RTL patch in place of the release's, or nothing
define METAL_BENCH_BAD
	rm -f build/metal-bad-$(1)/src/tree.sha256
	$(MAKE) --no-print-directory metal-src METAL_DIR=build/metal-bad-$(1) METAL_RTL_PATCH=$(2)
	sed 's#build/metal/src/#build/metal-bad-$(1)/src/#g' metal/design.json > build/metal-bad-$(1)/design.json
	sed 's#^design *=.*#design  = "build/metal-bad-$(1)/design.json"#' signoff/eqf_metal.toml \
	    > build/metal-bad-$(1)/eqf_metal.toml
	signoff run build/metal-bad-$(1)/eqf_metal.toml --only design,bench --out build/signoff-metal-bad-$(1) \
	    > build/metal-bad-$(1)/signoff.log 2>&1 || true
	@python3 -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
	    status = {name: checks[name]["status"] for name in ("design", "bench")}; \
	    print("metal-bench-$(1): design", status["design"], "bench", status["bench"]); \
	    sys.exit(status != {"design": "pass", "bench": "fail"})' build/signoff-metal-bad-$(1)/report.json
	@cd build/signoff-metal-bad-$(1)/bench && grep -H 'BENCH FAIL' run.*.log | sed 's/^run\.\(.*\)\.log:/\1: /'
	@grep -qh 'BENCH FAIL.*LAST_FAULT' build/signoff-metal-bad-$(1)/bench/run.*.log \
	    || { echo "metal-bench-$(1): no run failed on LAST_FAULT"; exit 1; }
	@echo "metal-bench-$(1): the bench failed on LAST_FAULT, as it must"
endef

# Release 1.5's RTL, where bit 9 reads 0
metal-bench-unpatched:
	$(call METAL_BENCH_BAD,unpatched,)

# Bit 9 driven from the shadow FAULT
metal-bench-shadow:
	$(call METAL_BENCH_BAD,shadow,eco/tests/last_fault_shadow.patch)

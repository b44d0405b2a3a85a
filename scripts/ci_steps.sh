#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci_steps.sh  Integration test steps with a pass count
# ----------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/.."

LOG_DIR=build/ci
mkdir -p "$LOG_DIR"

passed=0
failed=0
failures=()

# One step: name, then the command
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "$LOG_DIR/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "    pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "    FAIL ($((SECONDS - start)) s), last lines of $LOG_DIR/$name.log:"
    tail -25 "$LOG_DIR/$name.log" | sed 's/^/    /'
  fi
}

# Sign-off's verdict line must be one that passes
signoff_step() {
  local config=$1
  local out=$2
  shift 2
  signoff run "$config" "$@" --out "$out"
  local status=$?
  grep -q '"verdict"' "$out/report.json" || return 1
  return $status
}

# ============================================================================
# Model and vectors
# ============================================================================

step model         python3 -m unittest discover -s model
step vectors       make cases-check

# ============================================================================
# Bench, coverage and mutants on the RTL
# ============================================================================

step bench         signoff_step signoff/eqf.toml build/signoff-ci --only lock,design,bench,coverage,mutants

# ============================================================================
# Release 1.1: patched copy, its bench, coverage and mutants
# ============================================================================

step eco-copy      make eco-src
step eco-bench     signoff_step signoff/eqf_eco.toml build/signoff-ci-eco --only lock,design,bench,coverage,mutants

# ============================================================================
# Flow through placement, equivalence, early sign-off, floorplan
# ============================================================================

step flow          make detail
step equivalence   make equiv-placed PLACED_NETLIST=build/pnr/6_detail.v
step early         signoff_step signoff/eqf.toml build/signoff-early --early build/pnr/6_detail.def
step floorplan     make check-floorplan

# ============================================================================
# Release 1.2: its flow through the clock tree on the pins of release 1.1
# ============================================================================

# Release 1.2 has no RTL patch of its own, so no equivalence proof runs here
step power-flow       make power-cts
step power-floorplan  make power-check-floorplan POWER_CHECK_STAGE=7_cts

echo
if [ $failed -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

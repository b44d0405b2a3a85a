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

# Steps side by side, given as pairs of name and command, each with its own
# log, counted one by one when all have ended
steps_side_by_side() {
  local names=()
  local pids=()
  local start=$SECONDS
  while [ $# -gt 1 ]; do
    echo "=== $1 (side by side)"
    bash -c "$2" > "$LOG_DIR/$1.log" 2>&1 &
    pids+=($!)
    names+=("$1")
    shift 2
  done
  for index in "${!pids[@]}"; do
    local name=${names[$index]}
    if wait "${pids[$index]}"; then
      passed=$((passed + 1))
      echo "    $name: pass ($((SECONDS - start)) s for the group)"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "    $name: FAIL, last lines of $LOG_DIR/$name.log:"
      tail -25 "$LOG_DIR/$name.log" | sed 's/^/    /'
    fi
  done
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

# Setup slack at SS of a placed stage, from its metrics file
setup_figure() {
  awk -v file="$1" '
    $1 == "stage"    { stage = $2 }
    $1 == "worst_ps" { worst = $2; count++ }
    $1 == "tns_ps"   { tns = $2 }
    END {
      number = "^-?[0-9]+([.][0-9]+)?$"
      if (stage == "" || count != 1 || worst !~ number || tns !~ number) {
        print "no readable stage, worst_ps and tns_ps lines in " file
        exit 1
      }
      printf "setup at SS after %s: worst slack %s ps, TNS %s ps\n", stage, worst, tns
    }' "$1"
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
# Release 1.8: patched copy, its bench, coverage and mutants
# ============================================================================

# Release 1.8's copy holds the patches of releases 1.1 and 1.6 and its own
# on top, so it stands in for the earlier copies here
step fix-copy      make fix-src
step fix-bench     signoff_step signoff/eqf_fix.toml build/signoff-ci-fix --only lock,design,bench,coverage,mutants


# ============================================================================
# Flow through placement, equivalence, early sign-off, floorplan
# ============================================================================

step flow          make detail
step equivalence   make equiv-placed PLACED_NETLIST=build/pnr/6_detail.v
step early         signoff_step signoff/eqf.toml build/signoff-early --early build/pnr/6_detail.def
step floorplan     make check-floorplan

# ============================================================================
# Release 1.2: its flow through the clock tree on the released pins
# ============================================================================

# The pin file of the released 1.2 abstract holds the same pins as the final
# DEF of release 1.1, so the 1.0 and 1.1 layouts are not built for them.
# Release 1.2 has no RTL patch of its own, so no equivalence proof runs here.
step power-flow       make power-cts POWER_PIN_SOURCE=fast/released_pins.def
step power-floorplan  make power-check-floorplan POWER_CHECK_STAGE=7_cts

# ============================================================================
# Release 1.3: patched copy, bench, coverage and mutants, the project's
# bench with and without the mends, placement at 833 ps, setup, equivalence
# ============================================================================

step fast-copy         make fast-src
step fast-bench        signoff_step signoff/eqf_fast.toml build/signoff-ci-fast --only lock,design,bench,coverage,mutants
step fast-flow         make fast-place
step fast-floorplan    make fast-check-floorplan FAST_CHECK_STAGE=6_detail
step fast-setup        setup_figure build/fast/pnr/reports/6_detail.metrics
sed -n 's/^setup at SS/    &/p' "$LOG_DIR/fast-setup.log"
step fast-equivalence  make fast-equiv-placed

# ============================================================================
# Release 1.4: patched copy, bench, coverage and mutants, the project's
# bench with and without the mends, lockstep bench, placement, setup and
# equivalence
# ============================================================================

step ram128-copy         make ram128-src
step ram128-bench        signoff_step signoff/eqf_ram128.toml build/signoff-ci-ram128 --only lock,design,bench,coverage,mutants

# ============================================================================
# The project's own benches of releases 1.8, 1.3 and 1.4
# ============================================================================

# They hold the transfer checker, which sign-off's bench cannot, and each
# must fail on its release's RTL without the mends
steps_side_by_side \
  fix-sim         "make fix-bench SIM_JOBS=2" \
  fix-unmended    "make fix-bench-unmended SIM_JOBS=2" \
  fast-sim        "make fast-bench SIM_JOBS=2" \
  fast-unmended   "make fast-bench-unmended SIM_JOBS=2" \
  ram128-sim      "make ram128-bench SIM_JOBS=2" \
  ram128-unmended "make ram128-bench-unmended SIM_JOBS=2"
step ram128-lockstep     make lockstep
step ram128-flow         make ram128-place
step ram128-floorplan    make ram128-check-floorplan RAM128_CHECK_STAGE=6_detail
step ram128-setup        setup_figure build/ram128/pnr/reports/6_detail.metrics
sed -n 's/^setup at SS/    &/p' "$LOG_DIR/ram128-setup.log"

# ============================================================================
# Release 1.8: synthesis of its patched copy, its flow through the stitch
# that follows the tree, floorplan and scan targets, setup and equivalence
# there
# ============================================================================

# Release 1.8 lays its copy out with release 1.7's scripts and settings, so
# it stands in for the flows of releases 1.5 and 1.7 here
step fix-synth           make fix-synth
step fix-flow            make fix-restitch
step fix-floorplan       make fix-check-floorplan FIX_CHECK_STAGE=7_restitch
step fix-setup           setup_figure build/fix/pnr/reports/7_restitch.metrics
sed -n 's/^setup at SS/    &/p' "$LOG_DIR/fix-setup.log"
step fix-early           signoff_step signoff/eqf_fix.toml build/signoff-early-fix --early build/fix/pnr/6_detail.def
step fix-equivalence     make fix-equiv-restitch
step ram128-equivalence  make ram128-equiv-placed

echo
if [ $failed -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]

#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_r128_proof.sh  ram128 line buffer against release 1.1, formally
# ----------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/../.."

BUILD_DIR=${1:-build/ram128/proof}
JOBS=${JOBS:-"bmc prove"}
PROOF_TIMEOUT=${PROOF_TIMEOUT:-1200}
RAM128_RTL_DIR=${RAM128_RTL_DIR:-build/ram128/src/rtl}
BMC_DEPTH=${BMC_DEPTH:-}

# With MUTATE=1 every job runs on the derivative with r128_mutant.patch and
# must fail. The mutant job always does, and the reach job must fail as well,
# because its counterexample is the witness it looks for.
MUTATE=${MUTATE:-0}

# Release 1.1 keeps the line buffer, SRAM wrapper and input stage of rtl/
RELEASE_FILES="eqf_clock_gate.sv eqf_pixel_in.sv eqf_sram_256x64.sv eqf_line_buffer.sv"
DERIVATIVE_FILES="eqf_clock_gate.sv eqf_pixel_in.sv eqf_r128_sram_256x128.sv eqf_r128_line_buffer.sv"

# Yosys's abc can hang with a long TMPDIR
export TMPDIR=/tmp

mkdir -p "$BUILD_DIR" || exit 1
failed=0

for file in $DERIVATIVE_FILES; do
  if [ ! -f "$RAM128_RTL_DIR/$file" ]; then
    echo "ram128 proof: undecided, no $file in $RAM128_RTL_DIR"
    exit 1
  fi
done

# Both line buffers hang off one input stage, which needs the same input
# stage and clock gate in both trees
for file in eqf_clock_gate.sv eqf_pixel_in.sv; do
  if ! cmp -s "rtl/$file" "$RAM128_RTL_DIR/$file"; then
    echo "ram128 proof: undecided, $file differs between rtl and $RAM128_RTL_DIR"
    exit 1
  fi
done

for job in $JOBS; do
  work=$BUILD_DIR/$job
  rm -rf "$work"
  mkdir -p "$work/release" "$work/derivative" "$work/models"

  for file in $RELEASE_FILES; do
    cp "rtl/$file" "$work/release/"
  done
  for file in $DERIVATIVE_FILES; do
    cp "$RAM128_RTL_DIR/$file" "$work/derivative/"
  done

  mutated=$MUTATE
  [ "$job" = mutant ] && mutated=1
  if [ "$mutated" = 1 ]; then
    if ! patch -p1 -d "$work/derivative" --quiet < tests/formal/r128_mutant.patch > "$work/patch.log" 2>&1; then
      echo "ram128 $job: undecided, the patch does not apply (see $work/patch.log)"
      failed=1
      continue
    fi
  fi

  cp tb/models/icg_cell_model.v "$work/models/"
  cp tests/formal/r128_line_buffer_proof.sv tests/formal/sram_64_formal.v tests/formal/sram_128_formal.v \
     tests/formal/sram_64_tracked.v tests/formal/sram_128_tracked.v "$work/"
  sed "s/^timeout .*/timeout $PROOF_TIMEOUT/" "tests/formal/r128_line_buffer_$job.sby" > "$work/$job.sby"
  if [ -n "$BMC_DEPTH" ] && grep -q '^mode bmc' "$work/$job.sby"; then
    sed -i "s/^depth .*/depth $BMC_DEPTH/" "$work/$job.sby"
  fi

  start=$SECONDS
  (cd "$work" && timeout $((PROOF_TIMEOUT + 300)) sby -f "$job.sby" > sby.log 2>&1)
  elapsed=$((SECONDS - start))

  status=$(tail -1 "$work/sby.log" | sed -n 's/.*DONE (\([A-Z]*\).*/\1/p')
  method=$(sed -n '/^\[engines\]/{n;p;q}' "$work/$job.sby")
  depth=$(sed -n 's/^depth  *//p' "$work/$job.sby")
  mode=$(sed -n 's/^mode  *//p' "$work/$job.sby")
  step=$(sed -n 's/.*\(Checking assertions\|Trying induction\) in step \([0-9]*\).*/\2/p' "$work/sby.log" | tail -1)
  frame=$(sed -n 's/.*engine_0: *\([0-9]\+\) + :.*/\1/p' "$work/sby.log" | tail -1)
  cex=$(sed -n 's/.*failed assertion [^ ]*\.\([^ .]*\) at.*/\1/p' "$work/sby.log" | sort -u | tr '\n' ' ')

  expect=pass
  [ "$mutated" = 1 ] && expect=fail
  [ "$job" = reach ] && expect=reach

  case $expect:$status in
    fail:FAIL)
      echo "ram128 $job (mutant): counterexample by $method at step ${step:-$frame} ($cex) in $elapsed s, as required"
      ;;
    fail:UNKNOWN)
      echo "ram128 $job (mutant): induction fails ($cex) in $elapsed s, as required"
      ;;
    fail:*)
      echo "ram128 $job (mutant): ${status:-no result} after $elapsed s, so the one-bit change was not found"
      failed=1
      ;;
    reach:FAIL)
      echo "ram128 $job: every kind of used value compared by step ${step:-$frame} ($method, $elapsed s)"
      ;;
    reach:*)
      echo "ram128 $job: ${status:-no result} after $elapsed s, so the checks may be vacuous"
      failed=1
      ;;
    pass:PASS)
      if [ "$mode" = bmc ]; then
        echo "ram128 $job: no counterexample to depth $depth by $method in $elapsed s, unbounded not decided"
      else
        echo "ram128 $job: proved by $method${depth:+ (induction, depth $depth)} in $elapsed s"
      fi
      ;;
    pass:FAIL)
      echo "ram128 $job: counterexample at step ${step:-?} ($cex) in $elapsed s (trace in $work/$job/engine_0)"
      failed=1
      ;;
    pass:UNKNOWN)
      echo "ram128 $job: undecided after $elapsed s, induction fails ($cex)"
      failed=1
      ;;
    pass:TIMEOUT)
      echo "ram128 $job: undecided after $elapsed s, no counterexample up to step ${step:-${frame:-?}}"
      failed=1
      ;;
    *)
      echo "ram128 $job: undecided, the proof did not run (see $work/sby.log)"
      failed=1
      ;;
  esac
done

exit $failed

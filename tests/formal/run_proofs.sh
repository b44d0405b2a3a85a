#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_proofs.sh  Formal proofs of the surviving mutants
# ----------------------------------------------------------------------------
set -uo pipefail

cd "$(dirname "$0")/../.."

BUILD_DIR=${1:-build/mutant-proofs}
MUTANTS=${MUTANTS:-"05 12 19 30"}
PROOF_TIMEOUT=${PROOF_TIMEOUT:-1200}

# Mutants of the release 1.1 draw run on the patched copy of the RTL
RTL_DIR=${RTL_DIR:-rtl}
ECO_RTL_DIR=${ECO_RTL_DIR:-build/eco/src/rtl}
ECO_MUTANTS="23"

# Yosys's abc can hang with a long TMPDIR
export TMPDIR=/tmp

mkdir -p "$BUILD_DIR" || exit 1
failed=0

# A name such as 05_divider runs a part of the proof of mutant 5
for mutant in $MUTANTS; do
  number=$((10#${mutant%%_*}))
  label=$number
  [ "$mutant" != "${mutant%%_*}" ] && label="$number (${mutant#*_})"
  work=$BUILD_DIR/mutant_$mutant
  rm -rf "$work"
  mkdir -p "$work/unmutated" "$work/mutated" "$work/models"

  rtl=$RTL_DIR
  case " $ECO_MUTANTS " in
    *" ${mutant%%_*} "*) rtl=$ECO_RTL_DIR ;;
  esac
  if ! ls "$rtl"/*.sv > /dev/null 2>&1; then
    echo "mutant $label: undecided, no RTL in $rtl"
    failed=1
    continue
  fi

  # Copies of the RTL, one of them patched
  cp "$rtl"/*.sv "$work/unmutated/"
  cp "$rtl"/*.sv "$work/mutated/"
  if ! patch -p1 -d "$work/mutated" --quiet < "tests/formal/mutant_${mutant%%_*}.patch" > "$work/patch.log" 2>&1; then
    echo "mutant $label: undecided, the patch does not apply (see $work/patch.log)"
    failed=1
    continue
  fi

  cp tb/models/icg_cell_model.v "$work/models/"
  cp tests/formal/*.sv tests/formal/*.v tests/formal/*.py "$work/"
  sed "s/^timeout .*/timeout $PROOF_TIMEOUT/" "tests/formal/mutant_$mutant.sby" > "$work/mutant_$mutant.sby"

  start=$SECONDS
  (cd "$work" && timeout $((PROOF_TIMEOUT + 300)) sby -f "mutant_$mutant.sby" > sby.log 2>&1)
  elapsed=$((SECONDS - start))

  status=$(tail -1 "$work/sby.log" | sed -n 's/.*DONE (\([A-Z]*\).*/\1/p')
  method=$(sed -n '/^\[engines\]/{n;p;q}' "$work/mutant_$mutant.sby" | sed 's/; */ then /g')
  logfile=$work/mutant_$mutant/engine_0/logfile.txt

  case $status in
    PASS)
      # Depth is the last PDR frame, where the invariant closed
      depth=$(grep -a -o '^ *[0-9]\+ :' "$logfile" 2>/dev/null | tail -1 | tr -dc '0-9')
      echo "mutant $label: proved by $method (depth ${depth:-?}) in $elapsed s"
      ;;
    FAIL)
      step=$(sed -n 's/.*Checking assertions in step \([0-9]*\).*/\1/p' "$work/sby.log" | tail -1)
      echo "mutant $label: counterexample at step ${step:-?} (trace in $work/mutant_$mutant/engine_0)"
      failed=1
      ;;
    TIMEOUT|UNKNOWN)
      frame=$(grep -a -o '^ *[0-9]\+ :' "$logfile" 2>/dev/null | tail -1 | tr -dc '0-9')
      echo "mutant $label: undecided after $elapsed s (PDR frame ${frame:-?})"
      failed=1
      ;;
    *)
      echo "mutant $label: undecided, the proof did not run (see $work/sby.log)"
      failed=1
      ;;
  esac
done

exit $failed

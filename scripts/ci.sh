#!/usr/bin/env bash
# Runs every check of a landing and ends with one line of counts.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
mkdir -p build/signoff
failures=()

check() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# An own check passes only when the sign-off command gave a verdict other than FAIL or ERROR.
signoff_check() {
  local out=$1
  shift
  mkdir -p "$out"
  signoff run "$@" --out "$out" 2>&1 | tee "$out.log" | tail -n 40
  local status=${PIPESTATUS[0]}
  grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$out.log" && [ "$status" -eq 0 ]
}

# FUNCTION
# Both levels' bench, coverage (from RTL freeze on) and mutant runs go side by side, each on six cores.
for level in cmu_partition genil_cmu; do
  (signoff_check build/signoff/ci-$level signoff/$level.toml --only lock,design,bench,coverage,mutants -j 6 \
    > build/signoff/ci-$level.out 2>&1; echo $? > build/signoff/ci-$level.status) &
done
wait
for level in cmu_partition genil_cmu; do
  check "function $level" bash -c "cat build/signoff/ci-$level.out; [ \"\$(cat build/signoff/ci-$level.status)\" = 0 ]"
done

# The ECO's top: its sources, lock and testbench, and its new test against the frozen RTL.
eco_function() {
  make -s build/eco/src/patched && signoff_check build/signoff/ci-genil_cmu_eco signoff/genil_cmu_eco.toml \
    --only lock,design,bench -j 6
}
check "function genil_cmu ECO" eco_function
check "ECO test on the frozen RTL" make eco-test-frozen

# OWN CHECKS OF THE CHECKS
check "own checks fail on bad inputs" bash scripts/test_checks.sh
check "pattern generator on hand-classed circuits" make -s atpg-cases
check "gate-level pattern check on its hand case" make -s atpg-check-case

# FLOW AT FULL SIZE
check "flow" make ci-flow

# EQUIVALENCE OF THE LAST NETLISTS
check "equivalence" make equiv

# THE ECO ON THE TOP'S FINAL DATABASE
check "ECO" make build/flow/genil_cmu_eco/final.odb
check "ECO equivalence" make equiv-eco

# FOUR-STATE RESET
check "reset check" make reset-check

# CONSTRAINTS AND TAPS ON THE PLACED LEVELS
for level in cmu_partition genil_cmu; do
  check "early $level" signoff_check build/signoff/early-$level signoff/$level.toml --early build/flow/$level/place.def -j 4
done

# FLOORPLAN AND SCAN TARGETS
check "floorplan" make check-floorplan

# VT MIX
for level in cmu_partition genil_cmu; do
  check "vt $level" python3 scripts/count_vt.py build/flow/$level/route.def
done

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

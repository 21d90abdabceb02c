#!/usr/bin/env bash
# Continuous integration checks

set -uo pipefail

cd "$(dirname "$0")/.."
OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
failures=()

# Run one step, log it and count it
step() {
  local name=$1
  shift
  local log="$OUT/$name.log"
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
}

# Reference model and generated cases
step model_checks python3 model/test_model.py

# Unit benches
step unit_partition make unit-partition
step unit_input make unit-input
step unit_apb make unit-apb
step unit_lane make unit-lane
step unit_reset_gates make unit-reset-gates
step unit_crossing make unit-crossing
step unit_settings_split make unit-settings-split
step unit_gaps make unit-gaps

# Proofs of the partition's equivalent mutants
step mutant_proofs make mutant-proofs

# Specification checks of both levels
step signoff_partition signoff run signoff/vdp_partition.toml --only lock,design,bench,coverage -j 4 --out "$OUT/signoff_partition"
step signoff_top signoff run signoff/vdp_top.toml --only lock,design,bench,coverage,mutants -j 8 --out "$OUT/signoff_top"

# Partition through global placement, with the flow's own checks
step partition_place make RUN=ci ci-flow
step partition_equivalence make RUN=ci partition-equivalence
step top_equivalence make RUN=ci top-synth top-equivalence

# Constraints and taps before routing
step early_partition make RUN=ci early-partition
step early_top make RUN=ci early-top

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

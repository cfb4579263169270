#!/usr/bin/env bash
# ============================================================================
# ci.sh  Runs the landing checks and counts them
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local log="build/ci/${name}.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS ${name} ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL ${name} ($((SECONDS - start)) s)"
    tail -n 30 "$log"
  fi
}

# Sign-off's own checks on the sources
step lock_design_bench_tile  signoff run signoff/vpa_tile.toml  --only lock,design,bench --out build/ci/signoff_tile
step lock_design_bench_array signoff run signoff/vpa_array.toml --only lock,design,bench --out build/ci/signoff_array

# Own tests
step link_depth make test-link-depth

# Flow through global placement of the tile
step flow_tile make ci-flow
step floorplan_check make check-floorplan
step floorplan_check_rejects make check-floorplan-bad

# Constraints and taps before routing
step early_tile  make early-tile
step early_array make early-array

echo
for name in "${failures[@]}"; do
  echo "failed: ${name}"
done
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# ============================================================================
# ci.sh  Runs the landing checks and counts them
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

# Each step logs to build/ci/NAME.log and leaves NAME.result
step() {
  local name="$1"
  shift
  local start=$SECONDS
  if "$@" > "build/ci/${name}.log" 2>&1; then
    echo "PASS ${name} $((SECONDS - start))" > "build/ci/${name}.result"
  else
    echo "FAIL ${name} $((SECONDS - start))" > "build/ci/${name}.result"
  fi
}

# Layout: the tile through global placement, then its own checks
layout_steps() {
  step flow_tile               make ci-flow
  step floorplan_check_rejects make check-floorplan-bad
  step early_tile              make early-tile
}

# Sources: sign-off's own checks at each level, own tests, the top's netlist
tile_source_steps() {
  step signoff_sources_tile  signoff run signoff/vpa_tile.toml  -j 4 --only lock,design,bench,coverage,mutants --out build/ci/signoff_tile
  step link_depth            make test-link-depth
}

array_source_steps() {
  step signoff_sources_array signoff run signoff/vpa_array.toml -j 4 --only lock,design,bench,coverage,mutants --out build/ci/signoff_array
  step unit_benches          make test-units
  step reset_four_state      make test-reset
  step flow_scripts          make test-flow-scripts
  step early_array           make early-array
}

layout_steps &
layout=$!
tile_source_steps &
tile_sources=$!
array_source_steps
wait "$layout" "$tile_sources"

passed=0
failed=0
for result in build/ci/*.result; do
  read -r verdict name seconds < "$result"
  echo "${verdict} ${name} (${seconds} s)"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -n 30 "build/ci/${name}.log"
  fi
done

echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 10 ]

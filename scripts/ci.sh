#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with the pass and fail count
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -n 15 "$log_dir/$name.log" | sed 's/^/      /'
  fi
}

# Tools the steps need
step tools bash scripts/ci_tools.sh

# Reference model
step model make --no-print-directory model-selftest model-vectors model-check

# Sign-off of sources and benches
step signoff_tile_function signoff run signoff/cpe_tile.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff-ci/cpe_tile
step signoff_top_function signoff run signoff/cpe.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff-ci/cpe
step eco1_function bash -c "make --no-print-directory eco1-src && signoff run signoff/cpe_eco1.toml -j 8 --only lock,design,bench,coverage,mutants --out build/signoff-ci/cpe_eco1"
step eco1_bench_bad make --no-print-directory eco1-bench-bad ECO1_BENCH_JOBS=8
step eco1_spef make --no-print-directory eco1-spef-check

# Top bench with the RTL's assertions, and a planted fault that one must stop
step bench_assertions make --no-print-directory bench-top bench-top-assert-bad BENCH_TOP_JOBS=8

# Four-state reset check
step xcheck make --no-print-directory check-xcheck-rtl check-xcheck-rtl-bad

# Flat timing's planted shift cases
step flat_timing_bad make --no-print-directory check-flat-timing-cases-bad

# Tile flow through global placement
step tile_flow make --no-print-directory tile-synth tile-floorplan tile-place tile-flow-check
step tile_floorplan make --no-print-directory tile-check tile-check-bad
step tile_early signoff run signoff/cpe_tile.toml -j 8 --early build/cpe_tile/results/3_place.odb --out build/signoff-ci/cpe_tile.early

# Top synthesis and its constraints
step top_early bash scripts/ci_top_early.sh

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Runs the checks of every landing and ends with a count of passed and failed steps.
set -u
cd "$(dirname "$0")/.."

threads=${CI_THREADS:-8}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "=== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($(( $(date +%s) - start )) s)"
  fi
  tail -n 6 "$out/$name.log"
}


# FUNCTION
step slice_function signoff run signoff/fvc_slice.toml --only lock,design,bench,mutants -j "$threads" --out "$out/slice_function"
step top_function signoff run signoff/fvc_top.toml --only lock,design,bench,mutants -j "$threads" --out "$out/top_function"

# SLICE THROUGH GLOBAL PLACEMENT
step slice_flow make --no-print-directory slice-ci
step slice_early signoff run signoff/fvc_slice.toml --early build/fvc_slice/results/asap7/fvc_slice/base/3_3_place_gp.odb -j "$threads"

# TOP FROM ITS SYNTHESIZED NETLIST
step top_synth make --no-print-directory top-synth
step top_early signoff run signoff/fvc_top.toml --early build/fvc_top/out/synth.v -j "$threads"

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

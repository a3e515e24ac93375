#!/usr/bin/env bash
# Runs the checks of every landing and ends with a count of passed and failed steps.
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.status

step() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name ($(( $(date +%s) - start )) s)" > "$out/$name.status"
  else
    echo "FAIL $name ($(( $(date +%s) - start )) s)" > "$out/$name.status"
    return 1
  fi
}

gp_slice=build/fvc_slice/results/asap7/fvc_slice/base/3_3_place_gp.odb

# FUNCTION, both levels side by side
step slice_function signoff run signoff/fvc_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out "$out/slice_function" &
step top_function signoff run signoff/fvc_top.toml --only lock,design,bench,coverage,mutants -j 4 --out "$out/top_function" &

# SPEF JOIN of the flat timing check, and the join of the views written at several input
# transitions, on hand-written files
step spef_join tests/unit/spef_join_run.sh &
step liberty_slew env BUILD=build tests/unit/liberty_slew_run.sh &

# SRAM MODELS elaborated under SYNTHESIS, as synthesis and formal tools read them
step model_synthesis scripts/model_synthesis &

# UNIT BENCHES of the slice and of the top's units
(
  step unit_slice tests/unit/slice/run.sh build/rtl_slice/unit
  step unit_top env BUILD=build tests/unit/fvc_top_run.sh
) &

# SLICE THROUGH GLOBAL PLACEMENT, then the top from its synthesized netlist
# The top's view of the slice comes from the globally placed slice, which has its final ports.
(
  step slice_flow make --no-print-directory slice-ci &&
  step slice_early signoff run signoff/fvc_slice.toml --early "$gp_slice" -j 4 --out "$out/slice_early"
  step top_synth make --no-print-directory top-abstract top-synth SLICE_PLACED="$PWD/$gp_slice" &&
  step top_early signoff run signoff/fvc_top.toml --early build/fvc_top/out/synth.v -D slice_views=build/top_abstract -j 4 --out "$out/top_early"
) &
wait

passed=0
failed=0
for name in slice_function top_function spef_join liberty_slew model_synthesis unit_slice unit_top slice_flow slice_early top_synth top_early; do
  status=$(cat "$out/$name.status" 2>/dev/null || echo "FAIL $name (did not run)")
  echo "$status"
  tail -n 4 "$out/$name.log" 2>/dev/null | sed 's/^/    /'
  case $status in
    PASS*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

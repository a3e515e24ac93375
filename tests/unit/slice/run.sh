#!/bin/bash
# Builds the slice unit bench at 16, 24 and 30 pending entries and runs every case with three seeds.
set -e
cd "$(dirname "$0")/../../.."
out=${1:-build/rtl_slice/unit}
mkdir -p $out
status=0
for entries in 16 24 30; do
  verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -GENTRIES=$entries \
    --top-module fvc_slice_tb -Mdir $out/obj$entries -o fvc_slice_tb \
    tests/unit/slice/*.sv rtl/fvc_slice*.sv rtl/fvc_sram_tag.sv rtl/fvc_sram_verdict.sv rtl/fvc_sram_desc.sv rtl/fvc_clock_gate.sv \
    > $out/build$entries.log 2>&1 || { echo "entries $entries: bench build failed, see $out/build$entries.log"; exit 1; }
  for seed in 1 2 3; do
    $out/obj$entries/fvc_slice_tb +test=all +seed=$seed > $out/run_${entries}_$seed.log 2>&1 || true
    result=$(grep -E "^UNIT (PASS|FAIL)" $out/run_${entries}_$seed.log || echo "UNIT FAIL no result")
    echo "entries $entries seed $seed: $result"
    case "$result" in
      "UNIT PASS"*) ;;
      *) status=1 ;;
    esac
  done
done
exit $status

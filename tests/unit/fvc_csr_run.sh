#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${BUILD:-build}/rtl_ctrl/unit/fvc_csr
mkdir -p "$out"
verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps \
  --top-module fvc_csr_tb --Mdir "$out" -o sim \
  rtl/fvc_csr.sv tests/unit/fvc_csr_tb.sv > "$out/build.log" 2>&1

status=0
for seed in 1 2 3 4 5; do
  log="$out/seed$seed.log"
  "$out/sim" +seed="$seed" > "$log" 2>&1 || true
  if tail -n 20 "$log" | grep -q "BENCH PASS" && ! grep -q "%Error" "$log"; then
    echo "PASS seed $seed"
  else
    echo "FAIL seed $seed ($log)"
    status=1
  fi
done
exit $status

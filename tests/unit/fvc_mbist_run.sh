#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${BUILD:-build}/rtl_ctrl/unit/fvc_mbist
mkdir -p "$out"
verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps \
  --top-module fvc_mbist_tb --Mdir "$out" -o sim \
  rtl/fvc_mbist.sv tests/unit/fvc_mbist_tb.sv > "$out/build.log" 2>&1

# The last run adds two flops to every slice fail path, the most the drain allows
status=0
for run in "1 0" "2 0" "3 0" "4 2"; do
  read -r seed extra <<< "$run"
  log="$out/seed$seed-extra$extra.log"
  "$out/sim" +seed="$seed" +extra="$extra" > "$log" 2>&1 || true
  if tail -n 20 "$log" | grep -q "BENCH PASS" && ! grep -q "%Error" "$log"; then
    echo "PASS seed $seed extra stages $extra"
  else
    echo "FAIL seed $seed extra stages $extra ($log)"
    status=1
  fi
done
exit $status

#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${BUILD:-build}/rtl_ctrl/unit/fvc_ahb_slave
mkdir -p "$out"
verilator --binary --timing -j 2 -Wno-fatal --timescale 1ps/1ps --x-assign unique --x-initial unique --sched-zero-delay \
  --top-module fvc_ahb_slave_tb --Mdir "$out" -o sim \
  tests/unit/fvc_ahb_sync_model.sv rtl/fvc_ahb_slave.sv tests/unit/fvc_ahb_slave_tb.sv > "$out/build.log" 2>&1

# Nominal clocks first, then a fast and a slow clk to stress the handshake margins
status=0
for run in "1 833" "2 833" "3 833" "4 450" "5 600" "6 2900" "7 3700" "8 5000"; do
  read -r seed period <<< "$run"
  log="$out/seed$seed-clk$period.log"
  "$out/sim" +seed="$seed" +clk_ps="$period" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1 || true
  if tail -n 20 "$log" | grep -q "BENCH PASS" && ! grep -q "%Error" "$log"; then
    echo "PASS seed $seed clk $period ps"
  else
    echo "FAIL seed $seed clk $period ps ($log)"
    status=1
  fi
done
exit $status

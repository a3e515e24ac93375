#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
out=${BUILD:-build}/rtl_top/unit
mkdir -p "$out"

declare -A sources
sources[hash]="rtl/fvc_hash.sv rtl/fvc_clock_gate.sv macros/icg_model.v"
sources[counters]="rtl/fvc_counters.sv rtl/fvc_sram_counter.sv macros/fakeregfile_128x64.v"
sources[ports]="rtl/fvc_fwd_arbiter.sv rtl/fvc_insp_arbiter.sv rtl/fvc_credit_fifo.sv rtl/fvc_context.sv rtl/fvc_sram_context.sv rtl/fvc_clock_gate.sv macros/icg_model.v macros/fakeram7_128x64.v"
sources[sram]="rtl/fvc_sram_counter.sv rtl/fvc_sram_context.sv macros/fakeregfile_128x64.v macros/fakeram7_128x64.v"
sources[latency]="$(ls rtl/*.sv macros/*.v | tr '\n' ' ')"
sources[registers]="${sources[latency]}"
sources[one_slice]="${sources[latency]}"

benches=("$@")
if [ ${#benches[@]} -eq 0 ]; then
  benches=(hash counters ports sram latency latency_icarus registers one_slice)
fi

status=0
for bench in "${benches[@]}"; do
  # The top bench also runs in Icarus, so that unknown values after reset show.
  if [ "$bench" = latency_icarus ]; then
    top=fvc_top_latency_tb
    iverilog -g2012 -s "$top" -o "$out/$bench.vvp" "tests/unit/$top.sv" ${sources[latency]} > "$out/$bench.build.log" 2>&1
    vvp -n "$out/$bench.vvp" > "$out/$bench.log" 2>&1
  else
    top=fvc_top_${bench}_tb
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 --top-module "$top" \
      -Mdir "$out/$bench" "tests/unit/$top.sv" ${sources[$bench]} > "$out/$bench.build.log" 2>&1
    "$out/$bench/V$top" > "$out/$bench.log" 2>&1
  fi
  if [ "$(grep -E '^BENCH (PASS|FAIL)' "$out/$bench.log" | tail -1)" = "BENCH PASS" ] && ! grep -q -E '%Error|^ERROR' "$out/$bench.log"; then
    echo "$bench: PASS"
  else
    echo "$bench: FAIL (see $out/$bench.log)"
    status=1
  fi
done
exit $status

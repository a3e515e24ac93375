#!/bin/bash
# Usage: tests/formal/clear_q_mutant.sh proof|bad|free-bist [build folder]
set -euo pipefail
cd "$(dirname "$0")/../.."

kind=${1:-}
out=${2:-build/formal}/$kind

case "$kind" in
  proof)
    old='  assign running = ~clear_q & ~init_busy_q;'
    new='  assign running = ~init_busy_q;'
    ;;
  # The bench's mbist run catches this one, because a BIST write turns into a read.
  bad)
    old='    bist_we_q <= bist_we;'
    new='    bist_we_q <= ~bist_we;'
    ;;
  free-bist)
    old='  assign running = ~clear_q & ~init_busy_q;'
    new='  assign running = ~init_busy_q;'
    defines=-DFORMAL_FREE_BIST
    ;;
  *)
    echo "usage: $0 proof|bad|free-bist [build folder]" >&2
    exit 2
    ;;
esac

verdict() {
  echo "FORMAL CLEAR_Q $*"
}

# TOOLS
for tool in python3 yosys sby yosys-smtbmc z3 timeout; do
  if ! command -v $tool > /dev/null; then
    verdict "FAIL: $tool is not installed"
    exit 1
  fi
done

rm -rf "$out"
mkdir -p "$out/src"

# MUTANT
python3 tests/formal/miter_prepare.py mutant rtl/fvc_slice.sv "$out/src/fvc_slice_mutant.sv" "$old" "$new"

# MITER NETLIST
# Out-of-range reads are set to zero in both copies, as a gate netlist gives one fixed value.
# The macro models are read under SYNTHESIS, which leaves their fault injection out.
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/fvc_slice.json"))["files"]))')
macros="macros/fakeram_256x64.v macros/fakeram_256x128.v macros/fakeram7_256x32.v"
yosys -q -l "$out/elaborate.log" -p "read_slang -D SYNTHESIS ${defines:-} --top fvc_slice_miter tests/formal/fvc_slice_miter.sv tests/formal/icg_blackbox.v \
  $rtl $out/src/fvc_slice_mutant.sv $macros; hierarchy -top fvc_slice_miter; proc; flatten; opt_clean; \
  memory_collect; memory_nordff; opt_clean; setundef -zero; write_json $out/miter_raw.json" \
  || { verdict "FAIL: the miter does not elaborate, see $out/elaborate.log"; exit 1; }
python3 tests/formal/miter_prepare.py netlist "$out/miter_raw.json" "$out/miter.json" fvc_slice_miter u_orig u_mutant "$out/miter_zero.json" \
  || { verdict "FAIL: netlist step"; exit 1; }

# PROOF GROUPS
groups="data:data_ rows:row_relation,install_,settled_ outputs:port_
stages:control_inputs,control_clear,control_stages,control_window,control_counts
queues:control_request_queue,control_install_queue,control_forward_queue,control_miss_queue
pending:control_pending,control_free_map,control_bist tables:control_entry,control_places copy:copy_"
python3 tests/formal/miter_prepare.py cover "$out/miter.json" fvc_slice_miter $(for group in $groups; do echo "${group#*:}"; done) \
  || { verdict "FAIL: an assertion is not in exactly one group"; exit 1; }
for group in $groups; do
  python3 tests/formal/miter_prepare.py split "$out/miter.json" "$out/miter_${group%%:*}.json" fvc_slice_miter "${group#*:}" \
    || { verdict "FAIL: netlist step"; exit 1; }
done
cp tests/formal/clear_q_mutant.sby "$out/"

# Prints the result word of one sby task: PASS, FAIL, UNKNOWN, TIMEOUT or ERROR.
task_result() {
  sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$out/clear_q_mutant_$1/logfile.txt" 2>/dev/null | tail -1 | grep . || echo ERROR
}

# Runs sby tasks with at most four solver processes at once.
run_tasks() {
  (cd "$out" && timeout 1500 sby -f -j ${FORMAL_JOBS:-4} clear_q_mutant.sby "$@" > "sby_$1.log" 2>&1) || true
}

# COUNTEREXAMPLE SEARCH
# The search keeps only the port assertions and starts from memories that are zero in both
# copies, so a trace that it finds is a real one. It is all that is run for the bad mutant and
# without the BIST constraint.
if [ "$kind" != proof ]; then
  start=$(date +%s)
  run_tasks ports
  seconds=$(( $(date +%s) - start ))
  ports=$(task_result ports)
  port=$(grep -o 'failed assertion [^ ]* at [^ ]* step [0-9]*' "$out/clear_q_mutant_ports/logfile.txt" 2>/dev/null | head -1 \
    | sed 's/failed assertion fvc_slice_miter\.//; s/ at [^ ]*//' || true)
  echo "ports: $ports after $seconds s ${port:+($port)}"
  if [ "$ports" = FAIL ] && [ -n "$port" ]; then
    verdict "FAIL: counterexample, $port, trace in $out/clear_q_mutant_ports/engine_0/trace.vcd"
  else
    verdict "FAIL: no port counterexample (ports $ports)"
  fi
  exit 1
fi

# PROOF
start=$(date +%s)
run_tasks $(for group in $groups; do echo "${group%%:*}"; done)
seconds=$(( $(date +%s) - start ))
open=""
for group in $groups; do
  task=${group%%:*}
  result=$(task_result $task)
  failed=$(grep -o 'failed assertion [^ ]*' "$out/clear_q_mutant_$task/logfile.txt" 2>/dev/null | sed 's/.*\.//' | sort -u | tr '\n' ' ' || true)
  echo "group $task: $result ${failed:+(failed: $failed)}"
  [ "$result" = PASS ] || open="$open $task:$result"
done
echo "proof: $seconds s"

if [ -z "$open" ]; then
  verdict PROVED
  exit 0
fi
verdict "FAIL: not proved,$open"
exit 1

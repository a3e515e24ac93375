#!/bin/bash
# scripts/spef_join on two SPEF files written by hand (tests/cases/spef_join_*.spef):
# the top's clock net ends on the four slices' clk pins and a data net starts at
# u_slice0's output q. Each must come out as one D_NET with both parts, the slice's
# port node renamed to the instance pin; the slice's inner net stays a net of its
# own under each instance. A slice file with a resistance lacking its value must be
# refused.
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${BUILD:-build}/unit/spef_join
mkdir -p "$out"
status=0
check() {
  if eval "$2"; then echo "PASS $1"; else echo "FAIL $1"; status=1; fi
}

python3 scripts/spef_join tests/cases/spef_join_top.spef tests/cases/spef_join_slice.spef "$out/joined.spef" > "$out/good.log" 2>&1
check "join runs" "[ \$? -eq 0 ] && grep -q '2 top nets joined with 5 slice parts' $out/good.log"
python3 - "$out/joined.spef" > "$out/nets.txt" <<'PY'
import sys
nets = {}
name = None
for line in open(sys.argv[1]):
    fields = line.split()
    if fields[:1] == ["*D_NET"]:
        name = fields[1]
        nets[name] = {"cap": float(fields[2]), "res": [], "conn": []}
    elif name and fields and fields[0] == "*I":
        nets[name]["conn"].append(fields[1])
    elif name and len(fields) == 4 and fields[0].isdigit() and fields[1].startswith("*") and not fields[3].startswith("*"):
        nets[name]["res"].append(tuple(fields[1:]))
for name, net in nets.items():
    print(name, f"{net['cap']:.6g}", len(net["res"]), " ".join(sorted(net["conn"])))
PY
cat "$out/nets.txt"
# Clock: 0.004 pF at the top and 0.003 pF in each of four slices; 5 + 4 x 2 resistors.
check "clock net joined" "grep -q '^\*5 0.016 13 ' $out/nets.txt"
check "slice port node renamed" "grep -q '^[0-9]* \*1:clk \*[0-9]*:1 300$' $out/joined.spef"
check "each slice's load on the clock net" "[ \$(grep '^\*5 ' $out/nets.txt | grep -o ':A' | wc -l) -eq 4 ]"
# Data: 0.001 pF at the top and 0.0005 pF in u_slice0, whose q alone the top reads.
check "data net joined" "grep -q '^\*7 0.0015 3 ' $out/nets.txt"
check "inner nets kept, one a slice" "[ \$(grep -c ' 0.002 2 ' $out/nets.txt) -eq 4 ]"
check "slices' q without a top net kept" "[ \$(grep -c ' 0.0005 1 ' $out/nets.txt) -eq 3 ]"

if python3 scripts/spef_join tests/cases/spef_join_top.spef tests/cases/spef_join_slice_bad.spef "$out/bad.spef" > "$out/bad.log" 2>&1; then
  echo "FAIL bad input accepted"
  status=1
else
  check "bad input refused" "grep -q 'unparsed resistance line' $out/bad.log"
fi
exit $status

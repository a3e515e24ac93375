#!/bin/bash
# flow/common/liberty_slew.py on four views of a one-input block written from
# tests/cases/liberty_slew/blk.lib.in at input transitions of 0, 50, 100 and
# 200 ps. Setup grows and hold falls by 0.2 ps for each ps of transition. The
# joined view must hold each constraint as a table over the four transitions,
# give the data input alone a max_transition of 200 ps, and read in OpenSTA
# with the constraint interpolated at 150 ps and the limit reported at 250 ps.
# Views that differ in more than their constraints, and transitions that do
# not end at the budget, must be refused.
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${BUILD:-build}/unit/liberty_slew
rm -rf "$out" && mkdir -p "$out"
status=0
check() {
  if eval "$2"; then echo "PASS $1"; else echo "FAIL $1"; status=1; fi
}
command -v sta > /dev/null || { echo "FAIL sta is not on PATH"; exit 1; }

view() {  # view FILE TRANSITION CLOCK_TO_Q
  python3 - "$@" <<'PY'
import sys
path, slew, clock_to_q = sys.argv[1], float(sys.argv[2]), sys.argv[3]
text = open("tests/cases/liberty_slew/blk.lib.in").read()
open(path, "w").write(text % {
    "hold_rise": f"{30 - 0.2 * slew:.5f}", "hold_fall": f"{32 - 0.2 * slew:.5f}",
    "setup_rise": f"{-20 + 0.2 * slew:.5f}", "setup_fall": f"{-18 + 0.2 * slew:.5f}",
    "clock_to_q": clock_to_q})
PY
}
for slew in 0 50 100 200; do
  view "$out/at$slew.lib" $slew "100.00000,120.00000"
done
view "$out/bad_at50.lib" 50 "111.00000,131.00000"

python3 flow/common/liberty_slew.py "$out/joined.lib" 200 0="$out/at0.lib" 50="$out/at50.lib" \
  100="$out/at100.lib" 200="$out/at200.lib" > "$out/good.log" 2>&1
check "join runs" "[ \$? -eq 0 ] && grep -q '4 constraints as tables over 0.00000, 50.00000, 100.00000, 200.00000 ps, max_transition 200 ps on 1 inputs' $out/good.log"
check "hold table" "grep -q 'values(\"30.00000, 20.00000, 10.00000, -10.00000\")' $out/joined.lib"
check "setup table" "grep -q 'values(\"-18.00000, -8.00000, 2.00000, 22.00000\")' $out/joined.lib"
check "limit on d alone" "[ \$(grep -c 'max_transition : 200.00000;' $out/joined.lib) -eq 1 ] && grep -A2 'pin(\"d\")' $out/joined.lib | grep -q max_transition"
check "clock-to-output kept" "[ \$(grep -c 'values(\"100.00000,120.00000\")' $out/joined.lib) -eq 2 ]"

cat > "$out/wrapper.v" <<'V'
module wrapper (clk, d, q);
  input clk, d;
  output q;
  blk u_blk (.clk(clk), .d(d), .q(q));
endmodule
V
cat > "$out/read.tcl" <<TCL
read_liberty $out/joined.lib
read_verilog $out/wrapper.v
link_design wrapper
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 0 -clock clk [get_ports d]
set_input_transition 150 [get_ports d]
set path [lindex [find_timing_paths -to [get_pins u_blk/d] -path_delay max] 0]
puts [format "SLACK_150 %.2f" [get_property \$path slack]]
set_input_transition 250 [get_ports d]
report_check_types -max_slew -violators
TCL
sta -no_init -no_splash -exit "$out/read.tcl" > "$out/sta.log" 2>&1
# Setup at 150 ps: rise 10 ps, fall 12 ps, so the slack is 1000 - 12 = 988 ps.
check "OpenSTA interpolates at 150 ps" "grep -q '^SLACK_150 988.00$' $out/sta.log"
check "OpenSTA holds the input to 200 ps" "grep -q 'u_blk/d .*200.00 *250.00 .*VIOLATED' $out/sta.log"

python3 flow/common/liberty_slew.py "$out/bad.lib" 200 0="$out/at0.lib" 50="$out/bad_at50.lib" \
  100="$out/at100.lib" 200="$out/at200.lib" > "$out/bad.log" 2>&1
check "views that differ beyond constraints refused" "[ \$? -ne 0 ] && grep -q 'differs from' $out/bad.log && [ ! -e $out/bad.lib ]"
python3 flow/common/liberty_slew.py "$out/bad.lib" 200 0="$out/at0.lib" 50="$out/at50.lib" \
  100="$out/at100.lib" > "$out/short.log" 2>&1
check "transitions short of the budget refused" "[ \$? -ne 0 ] && grep -q 'must rise from 0 to the budget' $out/short.log"

[ $status -eq 0 ] && echo "liberty_slew unit test: PASS" || echo "liberty_slew unit test: FAIL"
exit $status

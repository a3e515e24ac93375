# Betanzos-FVC

Betanzos-FVC is the flow verdict cache and holding-queue engine of one 800GbE port of a
firewall chip. It takes one 320-bit packet key per cycle at 1.2 GHz, hashes it with two
CRC-32 polynomials into a 64-bit signature, and answers from a verdict cache of four
slices (4 ways, 256 sets each). The first packet of an unknown flow goes to the
inspection engine, and the flow's later packets are held in order in a linked list until
its verdict is installed. The top also keeps per-class packet and byte counters, the
inspection context table, a March C- memory BIST over all 27 SRAM macros, an AHB-Lite
register slave on its own clock, and two register stages of a neighbour's 576-bit bus.

It is built in ASAP7 with OpenROAD-flow-scripts in two levels: `fvc_slice`, hardened
once and placed four times, and `fvc_top`. The specification is in `doc/`.

![Routed top of release 1.5 (run rel-1.5b) on the freeze outline: four slices around the arm, the counter tables in the channel; drawn by scripts/layout_png.py](runs/fvc_top_routed.png)

## Status

The design is **signed off** as release 1.5, commit 4ca0ffc (run rel-1.5b): one
`make signoff` of a clean checkout of that commit gave **SIGNOFF PASS fvc_slice** (29
passed) and **SIGNOFF PASS fvc_top** (30 passed, `record` 19 of 19), and `make checks`
passed all 14 checks, the top's floorplan check among them; `signoff run --release`
passed on both levels. That `make signoff` took up the layout from the same `build/`,
in which run rel-1.5b had built both levels from an empty folder at 145628a (the same
flow inputs as 4ca0ffc; the commits between them change documents and recorded figures
only), so every flow stage said "inputs unchanged" and it ran the two sign-offs and the
checks. See Releases for how the layout was made.

Release 1.5 lays both levels out again for two repairs in the slice's RTL at 11f701c
(design review K20 and K21):

- The release engine serves the draining entries in turns of at most four releases, so
  a flow that keeps arriving cannot hold it and every draining entry is served in
  bounded time (the old RTL let another draining flow's packets wait 5,018 cycles in
  bench run `release_turns`).
- The pseudo-LRU forwards a hit's use into the read of an install of the same set in the
  next cycle, so the install no longer evicts the flow just used.

Each repair has a bench case that fails on the RTL before it and passes after it
(`release_turns`, `lru_race`), and both run in the sign-off's bench, gate-level
simulation and mutant runs. Also since release 1.4: `make checks` runs
`scripts/check_floorplan.py top` on the final top (K23), the SRAM models elaborate with
`SYNTHESIS` defined and CI checks that (K22), and the documents state the AHB response
bound, wait states and drain estimates as measured by the unit benches `registers` and
`one_slice` (`tests/unit/fvc_top_run.sh`).

The table's figures are of release 1.5 (run rel-1.5b, commit 4ca0ffc) except where a
row names another run. `.ci/run` (`make ci`) passed 11 of 11 at 199d97e in a fresh clone
with an empty HOME (21 minutes).

| target | limit | measured | run | commit |
|---|---|---|---|---|
| slice outline | at most 18,450 um2 | 143.01 x 128.97 um (18,444 um2) | rel-1.5b (signoff) | 4ca0ffc |
| slice setup, func (extracted, 5% OCV, 25 ps) | WNS >= 0 | +36.9 ps SS, +186.4 ps TT, +244.6 ps FF, TNS 0 | rel-1.5b (signoff) | 4ca0ffc |
| slice setup, shift (`scan_en` timed, 7 ns outside) | WNS >= 0 | +142.7 ps SS (`scan_en` to the pseudo-LRU bits) | rel-1.5b (signoff) | 4ca0ffc |
| slice hold, func and shift | WNS >= 0 | +6.6 ps FF, +12.9 ps TT, +14.8 ps SS | rel-1.5b (signoff) | 4ca0ffc |
| slice clock | signoff clocks check | port registers within 15.5 ps of the mean (limit 41.7), clock-pin slew 37.1 ps at TT (limit 60) | rel-1.5b (signoff) | 4ca0ffc |
| slice electrical | Liberty and SDC limits | worst slew 315.5 ps at FF (limit 320) | rel-1.5b (signoff) | 4ca0ffc |
| slice DRC, LVS, routing | clean | pass | rel-1.5b (signoff) | 4ca0ffc |
| slice static IR at workload power | 0.4% | VDD 0.266%, VSS 0.264%; power 36.54 mW | rel-1.5b (signoff) | 4ca0ffc |
| slice utilization | at most 53% (routed) | 52.65% (cells 5,053.6 um2 with buffers and taps, SRAMs 4,564.6 um2, core 18,269.5 um2) | scripts/slice_utilization in rel-1.5b | 4ca0ffc |
| top outline | at most 91,450 um2 | 302.29 um square (91,380 um2) | rel-1.5b (signoff) | 4ca0ffc |
| top setup, func | WNS >= 0 | +8.0 ps SS (`inst_signature[1]` to `u_dispatch`), +121.9 ps TT, +183.0 ps FF, TNS 0 | rel-1.5b (signoff) | 4ca0ffc |
| top hold, func and shift | WNS >= 0; the design's aim 6 ps at FF | +9.7 ps FF, +16.9 ps TT, +28.6 ps SS | rel-1.5b (signoff) | 4ca0ffc |
| top setup, shift | WNS >= 0 | +251.3 ps SS (`scan_en` to `u_slice3`), +1,572.5 ps TT, +2,225.5 ps FF | rel-1.5b (signoff) | 4ca0ffc |
| top clock | signoff clocks check | port registers within 23.0 ps of the mean (limit 41.7), clock-pin slew 27.8 ps at TT (limit 60) | rel-1.5b (signoff) | 4ca0ffc |
| top electrical | Liberty and SDC limits; each slice input within its 200 ps budget; each output within 200 ps at its load | 0 pins over any limit; worst slew 317.3 ps at SS (limit 320, `u_dispatch.gen_slice[1].handle_q[11]`); the budgets are the slice view's and the SDC's limits, so no slice pin or output is over them | rel-1.5b (signoff) | 4ca0ffc |
| top DRC, LVS, routing | clean | pass; the router's check before GDS finds no marker | rel-1.5b (signoff) | 4ca0ffc |
| top static IR at workload power | 2.0% | VDD 1.672%, VSS 1.854%; power 194.3 mW | rel-1.5b (signoff) | 4ca0ffc |
| IR of both levels at 1.25 times peak | 3% | VDD 2.423%, VSS 2.648% | scripts/ir_sum in rel-1.5b | 4ca0ffc |
| SLVT share | at most 25% of cells | slice 7.9%, top 5.4% | scripts/slvt_share in rel-1.5b | 4ca0ffc |
| flat timing across levels (one SPEF, nets across slice edges joined) | WNS >= 0; the design's aim 6 ps of hold at FF; every pin within its library's limits | func: setup +8.6 ps SS (at the top's registers; +39.5 inside the slices), +181.9 ps FF, hold +6.6 ps FF (each slice; +9.7 at the top), +22.3 ps SS; shift: setup +113.2 ps SS (`scan_en` into `u_slice3`), +2,145.4 ps FF, hold +6.6 ps FF; TNS 0; no pin over its slew or capacitance limit (worst slew 317.3 ps SS, 315.5 ps FF) | scripts/flat_timing final in rel-1.5b | 4ca0ffc |
| clock insertion and skew, flat | reported | SS: `clk` at the top's registers 364.6 to 487.3 ps (skew 122.6), at all 34,637 registers 325.0 to 487.3 ps (162.2), `hclk` 88.7 to 107.3 ps (18.7); FF: 223.9 to 304.5 ps (80.6), 199.8 to 304.5 ps (104.7), `hclk` 53.2 to 66.0 ps (12.7) | scripts/flat_timing final in rel-1.5b | 4ca0ffc |
| scan chains | every chain shifts | 21 chains, 34,730 flops, longest 1,758 (17.6 us a load at 100 MHz) | scripts/scan_flush in rel-1.5b | 4ca0ffc |
| top floorplan | square outline, 2x2 slices, channels within 12 um, pins on their edges, bus south to north | passes on the final top: square die, slices fixed at the core's corners, channels, every pin on its edge, each bus pin straight across from its partner | scripts/check_floorplan.py top in rel-1.5b | 4ca0ffc |
| held packet's wait under hits at line rate | 48 + 5k cycles | every held packet within it; at k = 64, 260 of 368 cycles | bench `backpressure` (signoff) in rel-1.5b | 4ca0ffc |
| held packet's wait with D entries of the slice draining | 48 + 5k + 22 (D - 1) ceil(k / 4) cycles | every held packet within it; worst margin 52 cycles (D = 2, one flow appending every cycle or every other cycle) | bench `release_turns` (signoff) in rel-1.5b; fails with 106 misses on release 1.4's RTL | 4ca0ffc |
| the same at the slice's ports, 16, 24 and 30 entries | 46 + 5k + 22 (D - 1) ceil(k / 4) cycles | every held packet within it; worst margin 36 cycles (D up to 19, random traffic) | unit bench `turns_random`, `turns_many`, `turns_stream` at 23ce188 | 23ce188 |
| install victim next to a hit of the set | a victim that some order of the two gives | every round legal, the install swept from 4 cycles before the hit to 8 after | bench `lru_race` and unit bench `lru_race` at 23ce188 (F evicts B on release 1.4's RTL) | 23ce188 |
| MBIST finds a planted fault | exact fail map | stuck-at and coupling faults in one macro of each kind, read back exactly, on the RTL and on the final netlists | bench `mbist`, signoff gatesim in rel-1.5b, `make mbist-netlist` in rel-1.5b (runs/mbist-netlist.rst for the method) | 4ca0ffc |
| hit latency | at most 14 cycles | 11 cycles | bench `latency` (signoff) in rel-1.5b | 4ca0ffc |
| neighbour bus latency | exactly 2 cycles | 2 cycles | bench `workload` (signoff) in rel-1.5b | 4ca0ffc |
| lookups and results per cycle | at least 0.99 | 0.9921 each (offered 125/126) | bench `workload` (signoff) in rel-1.5b | 4ca0ffc |
| coverage | 90% of lines and branches | slice 100% and 100%, top 99.8% and 99.5% | signoff coverage in rel-1.5b | 4ca0ffc |
| mutants (default draw) | 85% of 30, 70% of 20 control | slice 30 of 30 and 19 of 20 (survivor `clear_q`, see Open items), top 30 of 30 and 20 of 20 | signoff mutants in rel-1.5b, also with `--release` | 4ca0ffc |

The IR maps at 1.25 times peak power are `runs/fvc_slice_ir_VDD.png`,
`runs/fvc_slice_ir_VSS.png`, `runs/fvc_top_ir_VDD.png` and `runs/fvc_top_ir_VSS.png`,
drawn by `scripts/ir_map` from the sign-off's solution in `make checks` (run rel-1.5b).

### Peak power

Peak power is the bench's `workload` run, which the sign-off's power and IR checks
simulate: 34,000 minimum-size (64-byte) packets offered back to back at the port's line
rate (one idle cycle in 126, 1.19 Gpps at 1.2 GHz), a new flow in one packet of eight
at random, each new flow inspected and installed 16 to 48 cycles later with no
backpressure, so installs follow the inspection engine's output, and all 576 bits of the
neighbour's bus random every cycle. The run also reads every counter word over AHB
throughout, which the definition does not ask for, so its power (194.3 mW for the whole
block in release 1.5, run rel-1.5b, of which 36.5 mW in each slice) is slightly high.

## Releases

Release 1.5 is commit 4ca0ffc. Its record is `runs/release-1.5.rst`. It was made on a
15-core machine, both flows pinned at 8 threads:

| run | commit | what ran | result |
|---|---|---|---|
| rel-1.5 | ba81573, the checkout moved to c43e3c6 and 95b560e (none of the moves changed a flow input) | `make signoff` from an empty `build/` | slice routed and signed off; the top's detailed route ended with the machine, and the build was not kept |
| rel-1.5b | 145628a (the same flow inputs as 95b560e and 4ca0ffc) | `make signoff` from a fresh clone with an empty `build/`; the top's detailed route started again by `make flow-top` after a script of ours stopped `make signoff` | slice routed to rel-1.5's figures, **SIGNOFF PASS fvc_slice**, also with `--release`; the top routed, ECO 98 threshold-voltage swaps, GDS written; its figures recorded by `--record` (4ca0ffc) |
| rel-1.5b | 4ca0ffc, fresh clone, rel-1.5b's `build/` | `make signoff` (every flow stage "inputs unchanged"), `signoff run --release` on the top, `make handoff`, `make handoff-check` at SS and FF, `make mbist-netlist`, `make checks-bad` | **SIGNOFF PASS fvc_slice** (29 passed) and **SIGNOFF PASS fvc_top** (30 passed) in one `make signoff`, `make checks` 14 of 14; **SIGNOFF PASS fvc_top** with `--release` (2 h 1 min at 4 threads); the hand-off written and compared with flat timing at SS and FF; `make mbist-netlist` clean and planted faults read back; `make checks-bad` every check refusing its bad input |

The stop in rel-1.5b came from a shell script of ours that was to stop `make signoff` as
its top sign-off began: it matched its own search pattern in the recipe's command line
and stopped `make signoff` 90 minutes into the top's detailed route. The flow's stages
are kept by the content of their inputs, so `make flow-top` on the same `build/` took
up from global route, and the later `make signoff` at 4ca0ffc from the finished layout.
No single `make signoff` from an empty `build/` has run to its end on this machine.

Earlier releases, each with its record:

| release | commit | record | replaced because |
|---|---|---|---|
| 1.4 | 66de3a2 | `runs/release-1.4.rst` | a draining flow could starve another (K20), and a hit's LRU use was lost next to an install (K21) |
| 1.3 | c39c115 | `runs/release-1.3.rst` | no limit held the top's output edges: 63 of 843 outputs over 200 ps at SS (K19) |
| 1.2 | 6ae028a | `runs/release-1.2.rst` | 154 pins inside the slices over the library's 320 ps slew at SS, seen only by flat timing (K17) |
| 1.1 | 5c1d47f | `runs/release-1.1.rst` | the slices' clock pins hung on leaves up to 41 um away (flat hold +4.1 ps inside `u_slice0`) |
| 1.0 | c4b30a2 | `runs/release-1.0.rst` | the top's hold at FF was +1.9 ps against the design's 6 ps aim |

No ECO or metal change was made for the repairs of release 1.5. Both levels are laid out
again from the RTL by the committed flow at 145628a, so no ECO script or patch is left
outside it.

## RTL freeze

The RTL was frozen at commit 97612f7. The routed slice of run slice-11 then had
5,056.2 um2 of cells (buffers and taps included, fill and decap left out) and 4,564.6 um2
of SRAM (scripts/slice_utilization). At 53% utilization that needs a core of 18,152 um2.
With the slice 14.04 um wider than tall and the 0.54 um core inset, this gives the
frozen outline of 143.01 x 128.97 um and a square die of 302.35 um (two slices, the
12 um channel and two 2.16 um margins), which the specification's limits now hold. On
the site grid the core keeps one row and five sites from each die edge (475 rows of
2,638 sites), and the die rounds to 302.29 um.

The RTL changed twice since, each time for a failing bench case:

| commit | change | design review |
|---|---|---|
| ee41850 | the release share in `rtl/fvc_slice.sv`: with hits at line rate into a slice, a draining queue got a forward place only in the port's idle cycles | K2 |
| 11f701c | the release engine's turns in `rtl/fvc_slice_pending.sv`, so that a flow that keeps arriving cannot hold the engine, and the pseudo-LRU's forwarding of a hit's use into an install's read in `rtl/fvc_slice_plru.sv` | K20, K21 |

Later RTL changes need a reason from a report, a review or a failing test.

## Open items

- Release 1.5's `make signoff` that passed on both levels ran on a kept `build/` (see
  Releases); no single `make signoff` from an empty `build/` has run to its end on the
  machine of run rel-1.5b. There the top's detailed route took 2 h 57 min at its pinned
  8 threads and the slice's 1 h 52 min, and the steps of rel-1.5b add up to about
  7.5 hours for such a run (slice flow 2 h 20 min, top flow 3 h 36 min, the top's
  sign-off 63 min, `make checks` 22 min), by our sum of those steps.
- The sign-off's bench takes 12 runs at most, so `release_turns` and `lru_race` run after
  `backpressure` and `cache` in one run each. All 12 runs take about 70 s together
  (71.8 s for the slice's in rel-1.5b), over the sign-off's 40 s aim, which makes its
  gate-level and mutant runs slow: in the top's sign-off of rel-1.5b at 8 threads the
  gate-level simulation ended 32 minutes in and the mutant run 56 minutes in.
- The top-level bench fails any AHB transfer with more than 128 wait states, but the
  interface allows up to 188 `hclk` cycles for the first access after an AHB reset that
  cut an access. No bench run makes that case, so nothing fails today.
- `make checks` prints only the last line of the top's floorplan check. Its item lines,
  failures included, are in its log under `build/checks/`.
- A slow edge at a slice's clock pin is seen only by flat timing. The slice is signed
  off with a BUFx4 at its clk port, and its Liberty view gives its clock insertion as
  one figure (`min_clock_tree_path`), whatever the edge at the pin, so the top's
  sign-off reads no change when the top's wire to the pin grows. On release 1.1's
  layout the leaves of three slices stood 31 to 41 um from their pins and flat hold
  inside `u_slice0` was +4.1 ps at FF (run flat-1.1). The top's flow now keeps each
  pin's leaf within 10 um (`flow/fvc_top/post_cts.tcl`), and flat timing reads +6.6 ps
  inside each slice (run rel-1.5b; +6.7 ps in rel-1.4). Only flat timing would catch a regression. It now fails
  when hold at FF falls under the 6 ps aim, so such a fall stops `make checks`.
- A slice's inputs are held to their 200 ps transition budget by the top's sign-off
  through the slice's Liberty view, and the pins inside the slice to the library's limits
  only by flat timing (`scripts/flat_timing`, in `make checks`). The slice's own sign-off
  still drives its inputs from a BUFx4, so its own figures for paths from its inputs are
  those at a fast edge; the top reads them at the real edge from the view's tables. The
  ECO mends slew misses by the driver's threshold voltage against each limit itself, with
  no margin; the top's worst slew at SS is 317.3 ps against 320, at
  `u_dispatch.gen_slice[1].handle_q[11]` (run rel-1.5b; 311.5 ps in release 1.4).
- The top's Liberty view is optimistic at its outputs (`make handoff-check` at SS and FF
  in run rel-1.5b; method in runs/handoff-liberty-check.rst). The bus outputs read up to
  16.0 ps early at SS and 18.5 ps at FF (`nbr_out_data[286]`; 16.5 and 19.0 ps in run
  rel-1.4), because their BUFx6f drives the M7 wire to the
  north edge, over a slice or up the channel, and the view lumps that wire into the
  pin's load; the other outputs, whose own
  buffer stands by the pin, read within 3.4 ps. On the early side the view is up to
  24.0 ps late at SS (`insp_signature[53]`), since each arc's early figure comes from the
  late analysis. The integration notes ask the chip for 25 ps of setup margin on the bus
  outputs, 15 ps on the others and 30 ps of hold margin on every output, or for flat
  timing, and keep 8 ps on the install inputs, which read within 0.05 ps (run rel-1.4;
  within 0.05 ps at every input in rel-1.5b). A buffer of
  each bus output's own at the north edge would take the wire out of the arc, but the
  floorplan has no rows there: the slices reach 2.3 um from the die edge, and above
  y = 290 um rows exist only in the channel (x 146.2 to 156.1 um), so all but a few bus
  bits would need a new floorplan. Each bus output's wire is about 133 um of M7 from its
  buffer at the arm's edge to its pin; `nbr_out_data[286]`, the worst, also has 10.2 um
  of M6 (read from the rel-1.4 database by an OpenROAD session of our own, not committed; not
  read again on rel-1.5b's).
- The slice's control-mutant survivor (`clear_q` in `running`, `rtl/fvc_slice.sv:188`)
  stays a survivor in the sign-off's record, since the top-level bench cannot see it.
  `make formal` proves (at e5ba1f4, in 1008 s, runs/formal-clear-q.rst) that it changes
  no slice output while BIST reads only addresses written since `bist_mode` rose, as
  March C- does. A BIST read before any write does show it at the slice's ports, and the
  slice unit bench's case `clear_write` catches it that way (design review K4). A
  hand-made mutant that drops a memory wrapper's fail-flag reset term survives the
  top-level bench too, since a stale flag
  clears when MBIST starts. It is not in the default draw, and the unit benches catch it
  in each of the five wrappers (K3).
- `make top-ir`, the flow's own drop analysis, leaves the SRAM macros out and counts each
  slice at 17.8 mW (measured 36.6 mW), so it cannot see a grid gap over a macro. That is
  why it read 1.55% where the sign-off read 19.9% on top-10. The sign-off's `ir` check
  is the one that counts, and it passes in rel-1.5b.
- The bus inputs' 58 ps of hold margin at the tree (`flow/fvc_top/post_cts.tcl`) was
  chosen from two trials, not derived: at 46 ps trial top-19 missed hold at FF by 0.3 ps
  at a bus input, and at 58 ps trial top-20 held +10.0 ps. Release 1.4 held +8.5 ps at
  FF at `nbr_in_data[461]` (run rel-1.4); release 1.5's top holds +9.7 ps at FF, worst
  inside `u_insp_arbiter` (run rel-1.5b). Another placement may read a few picoseconds
  less; flat timing's 6 ps aim would then stop `make checks`.
- The sign-off's IR check counts each SRAM at its Liberty power plus the figure that the
  specification gives for IR (8.09 mW a counter table against 1.5 mW), which makes the
  drop figures somewhat high. We have not changed that.
- The design is over the plan's size at both levels (slice 29,629 synthesized cells;
  top 34,810 placed cells, fill left out; run rel-1.5b), within the specification's limits of 46,000
  and 36,000.

## Tools

The project needs these installed tools: `signoff` (the sign-off command; only SIGNOFF
PASS from it is sign-off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys with its built-in slang front end, Verilator, Icarus Verilog,
SymbiYosys with z3 and yices for `make formal`, and, for `make model` only, the Debian
package rumur.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: both levels' `signoff run --only lock,design,bench,coverage,mutants`, the `spef_join` and `liberty_slew` unit tests, the SRAM models elaborated with `SYNTHESIS` defined in Icarus, Yosys `read_verilog` and `read_slang` (`make model-synthesis`, which `make model-synthesis-bad` shows refusing an unguarded model), the unit benches of the slice and of the top's units, the slice flow through global placement with its checks, `signoff run --early` on each level. CI places no top, so its slice step prints that the top's floorplan was not checked |
| `make bench` | the top-level testbench on the RTL, every run in the bench's plusargs in `design.json`, which the sign-off runs too (`designs/fvc_slice.json` holds the same list for the slice) |
| `make model` | the two Murphi models (outside CI) |
| `make flow` | both levels to GDS, the top on the routed slice's views; `make slice-final`, `make top-route` and the other stages for one step |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each (the slice's beside the top's flow), then `make checks` |
| `make checks` | the project's own checks of targets that signoff does not measure (four-state reset, SLVT share, slice utilization, bump map, IR sum and IR maps, flat timing with its 6 ps hold aim at FF and every pin within its library's slew and capacitance limits, scan flush, the top's floorplan by `scripts/check_floorplan.py top`); `make checks-bad` shows each failing on a bad input |
| `make handoff` | the hand-off views of both levels into `build/handoff` (GDS, LEF, Liberty and SPEF per corner, netlists, SDC per mode), each Liberty view's constraints as tables over the input transition up to the 200 ps budget; `make handoff-check` compares the top's Liberty with flat timing at SS (at FF with `HANDOFF_CHECK_CORNER=fast`), at an input transition that `HANDOFF_CHECK_TRANSITION` gives |
| `make mbist-netlist` | the bench's `mbist` run on the final netlists, clean and with planted faults; `make mbist-netlist-bad` shows it refusing bad logs |
| `make formal` | the proof that the slice's `clear_q` mutant changes no output under March C-'s read-after-write rule (SymbiYosys, about 15 minutes at four jobs); `make formal-bad` shows a caught mutant giving a counterexample |
| `make doc-bumps` | writes the bump table of the integration notes (`doc/bump_table.rst`) with `scripts/bump_map` |
| `make doc` | checks that every document parses |
| `$PYTHON_EXE scripts/layout_png.py GDS $FLOW_HOME/platforms/asap7/KLayout/asap7.lyp OUT.png 600` | draws a level's GDS as the small pictures in `runs/` (`fvc_slice_routed.png` of run rel-1.5, whose slice rel-1.5b repeats, `fvc_top_routed.png` of run rel-1.5b) |

`build/` holds every generated file. The CI script is `.ci/run`, which installs what it
needs and calls `make ci`.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | top-level testbench and its reference model |
| `model/` | Murphi models of the install and release protocol |
| `macros/` | behavioural models of the SRAM macros |
| `flow/` | constraints by mode, ORFS configurations and Tcl hooks of both levels |
| `signoff/` | sign-off configurations and the specification's limits |
| `scripts/` | project checks and the CI script |
| `doc/` | specification, interface, integration notes, design review, model notes |
| `runs/` | run table (`runs/index.rst`), run records and layout pictures |
| `tests/` | unit benches and test inputs |

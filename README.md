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

![Routed top of runs/top-10 on the freeze outline: four slices around the arm, the counter tables in the channel; M1 to M6 and cell outlines, drawn by scripts/layout_png.py](runs/fvc_top_routed.png)

## Status

The figures below come from the layouts of commit 5c7fcca (slice-12 and top-10), with
the fault-name fix of commit 145e146 in the slice's second sign-off run. The RTL was
frozen at commit 97612f7 and changed once since, at commit ee41850 (see below).

`fvc_slice` is **signed off** on the freeze outline (143.01 x 128.97 um): its whole
`signoff run` ended **SIGNOFF PASS fvc_slice** (28 checks), run slice-12.

`fvc_top` is **not signed off**. Its layout on the freeze outline (302.29 um die,
run top-10) was routed with one M6 short left on a bus bit, and the flow's new router
check stopped before GDS, as it must. To read the other checks, that database was
finished by hand and signed off: **SIGNOFF FAIL fvc_top**, with routing (the short),
IR (VSS 19.9% at the north counter table) and shift setup (`scan_en` into the AHB chain)
failing and every other check passing. The design as a whole is therefore **not signed
off**. `make checks` fails on flat timing (shift) and the IR sum (VSS, from the top's
drop), and passes its other checks. `make checks-bad` passes. The sign-off figures are
recorded in `runs/signoff.csv`. The flow fixes of commits d991971 and 5a17ffb (M7 strap
phase over the counter tables, blockages along the slices' edges) have been taken only
to global routing.

`make ci` passes: 6 passed, 0 failed, in a fresh clone with an empty HOME at commit 5a17ffb (about 16 minutes).

| target | limit | measured | run | commit |
|---|---|---|---|---|
| slice outline | at most 18,450 um2 | 143.01 x 128.97 um (18,444 um2) | runs/slice-12 (signoff) | 5c7fcca |
| slice setup, func (extracted, 5% OCV, 25 ps) | WNS >= 0 | +8.4 ps SS, +178.7 ps TT, +238.0 ps FF, TNS 0 | runs/slice-12 (signoff) | 5c7fcca |
| slice setup, shift (`scan_en` timed, 7 ns outside) | WNS >= 0 | +527.5 ps SS | runs/slice-12 (signoff) | 5c7fcca |
| slice hold, func and shift | WNS >= 0 | +6.7 ps FF, +12.4 ps TT, +20.3 ps SS | runs/slice-12 (signoff) | 5c7fcca |
| slice clock | signoff clocks check | port registers within 15.8 ps of the mean (limit 41.7), clock-pin slew 36.6 ps at TT (limit 60) | runs/slice-12 (signoff) | 5c7fcca |
| slice electrical | Liberty and SDC limits | worst slew 296.9 ps at FF (limit 320) | runs/slice-12 (signoff) | 5c7fcca |
| slice DRC, LVS, routing | clean | pass | runs/slice-12 (signoff) | 5c7fcca |
| slice static IR | 0.4% | VDD 0.311%, VSS 0.264% | runs/slice-12 (signoff) | 5c7fcca |
| slice utilization | at most 53% (routed) | 52.69% (cells 5,062.3 um2 with buffers and taps, SRAMs 4,564.6 um2, core 18,269.5 um2) | scripts/slice_utilization | 5c7fcca |
| top outline | at most 91,450 um2 | 302.29 um square (91,380 um2) | runs/top-10 (signoff) | 5c7fcca |
| top setup, func | WNS >= 0 | +11.4 ps SS, +136.3 ps TT, +175.2 ps FF, TNS 0 | runs/top-10 (signoff, finished by hand) | 5c7fcca |
| top hold, func | WNS >= 0 | +6.1 ps FF, +13.5 ps TT, +25.5 ps SS | runs/top-10 (signoff, finished by hand) | 5c7fcca |
| top setup, shift | WNS >= 0 | **-4.58 ns SS, -4.05 ns FF** on 93 AHB-chain flops (`scan_en` under the 833.3 ps crossing bound); the rest passes | runs/top-10 (signoff, finished by hand) | 5c7fcca |
| top clock | signoff clocks check | port registers within 27.1 ps of the mean (limit 41.7), clock-pin slew 28.7 ps at TT (limit 60); passes | runs/top-10 (signoff, finished by hand) | 5c7fcca |
| top electrical | Liberty and SDC limits | worst slew 316.8 ps at SS (limit 320); passes | runs/top-10 (signoff, finished by hand) | 5c7fcca |
| top DRC, LVS, routing | clean | **routing fails on one M6 short**, `nbr_out_data[300]` at (157.32, 277.20) um against the M6 blockage over `u_slice3`; DRC and LVS pass | runs/top-10 (signoff, finished by hand) | 5c7fcca |
| top static IR at workload power | 2.0% | VDD 1.771% (passes); **VSS 19.896%** (139 mV at the north counter table); power 193.5 mW | runs/top-10 (signoff, finished by hand) | 5c7fcca |
| SLVT share | at most 25% of cells | slice 9.1%, top 5.6% | scripts/slvt_share | 5c7fcca |
| flat timing across levels | WNS >= 0 | func: setup +8.6 ps SS, hold +5.4 ps FF (+25.5 ps SS); **shift: -4,576.6 ps SS** at the AHB chain, the slices' `scan_en` paths +167.4 ps | scripts/flat_timing final | 5c7fcca |
| clock insertion, flat (func) | reported | SS: top 357.2 to 485.5 ps, slices 300.8 to 422.7 ps, skew 184.7 ps; FF: top 218.7 to 301.6 ps, skew 119.6 ps | scripts/flat_timing final | 5c7fcca |
| held packet's wait under hits at line rate | 48 + 5k cycles | worst 4k + 4 (k = 64: 260 of 368 cycles) | bench `backpressure` | 145e146 |
| MBIST finds a planted fault | exact fail map | stuck-at and coupling faults in one macro of each kind, read back exactly, RTL and netlists | bench `mbist`, signoff gatesim | 145e146 |
| hit latency | at most 14 cycles | 11 cycles | bench `latency` (signoff) | 145e146 |
| neighbour bus latency | exactly 2 cycles | 2 cycles | bench `workload` (signoff) | 145e146 |
| lookups and results per cycle | at least 0.99 | 0.9921 each (offered 125/126) | bench `workload` (signoff) | 145e146 |
| coverage | 90% of lines and branches | slice 100% and 100%, top 99.8% and 99.5% | signoff coverage | 145e146 |
| mutants (default draw) | 85% of 30, 70% of 20 control | slice 30 of 30 and 19 of 20, top 30 of 30 and 20 of 20 | signoff mutants | 145e146 |

## RTL freeze

The RTL was frozen at commit 97612f7. The routed slice of run slice-11 then had
5,056.2 um2 of cells (buffers and taps included, fill and decap left out) and 4,564.6 um2
of SRAM (scripts/slice_utilization). At 53% utilization that needs a core of 18,152 um2.
With the slice 14.04 um wider than tall and the 0.54 um core inset, this gives the
frozen outline of 143.01 x 128.97 um and a square die of 302.35 um (two slices, the
12 um channel and two 2.16 um margins), which the specification's limits now hold. On
the site grid the core keeps one row and five sites from each die edge (475 rows of
2,638 sites), and the die rounds to 302.29 um.

The RTL changed once since, at commit ee41850, for the release share in
`rtl/fvc_slice.sv` (design review K2): with hits at line rate into a slice, a draining
queue got a forward place only in the port's idle cycles, so a held packet's wait had no
bound. The slice's cell count rose from 29,591 to 29,736. Later RTL changes need a
reason from a report, a review or a failing test.

## Open items

The misses of the latest layouts stand in `signoff/pending` or in run top-10.

- `fvc_top` routing: one M6 short between the bus bit `nbr_out_data[300]` and the M6
  blockage over `u_slice3`, 0.2 um inside the slice's west edge (top-10). The flow's
  router check (`top-drc`) found it and began a whole detailed route of that net, which
  was stopped for time, so the flow has made no GDS of this layout. The cause is a
  router loop in the 0.17 um strip between the slice's outline and its own
  obstructions. The flow now blocks M1 to M5 along the slices' pinless edges; global
  routing with it has no overflow, and detailed routing has not been run.
- `fvc_top` IR: VSS 19.9% (139 mV) at the north counter table (limit 2.0%). On this die
  no VSS M7 strap crosses either counter table, and pdngen dropped the SRAM grid's VSS
  M6 straps there (runs/top-10 gives the trials on the floorplan). The flow now puts the
  M7 strap pattern in phase with the tables (a strap of each net crosses both on the
  new floorplan and placement), but that grid has not yet been routed or signed off.
- `fvc_top` shift setup: `scan_en` reaches the AHB chain's 93 flops on `hclk` as a
  crossing, and the 833.3 ps bound that the specification's limits allow on crossings
  cannot hold its 4 ns budget (-4.58 ns SS). Timing it against `hclk` needs either a cut
  or a larger bound on those crossings, and the sign-off command refuses both. We list
  it as a pending item of the limits.
- The clock-pin slew and hold misses of top-09, the M3 corner spacing and the bus patch
  are closed in the flow (design review K5 to K9); top-10's sign-off passes clocks and
  func hold, and flat func timing passes.
- The slice's control-mutant survivor (`clear_q` in `running`, `rtl/fvc_slice.sv:188`)
  cannot be seen at any port (design review K4). A hand-made mutant of the tag wrapper's
  fail-flag reset term also survives the bench, since a stale flag clears when MBIST
  starts; it is not in the default draw.
- The top's sign-off of top-10 rests on a database finished by hand, outside the flow.
  `make signoff` from a clean checkout has not been run on these commits.
- The design is over the plan's size at both levels (slice 29,736 synthesized cells;
  top 32,911 placed cells, fill left out), within the specification's limits of 46,000
  and 36,000.

## Tools

The project needs these installed tools: `signoff` (the sign-off command; only SIGNOFF
PASS from it is sign-off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys with its built-in slang front end, Verilator, Icarus Verilog, and, for
`make model` only, the Debian package rumur.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: both levels' `signoff run --only lock,design,bench,coverage,mutants`, the slice flow through global placement with its checks, `signoff run --early` on each level |
| `make bench` | the top-level testbench on the RTL, every run in `tb/plusargs.txt` |
| `make model` | the two Murphi models (outside CI) |
| `make flow` | both levels to GDS, the top on the routed slice's views; `make slice-final`, `make top-route` and the other stages for one step |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then `make checks` |
| `make checks` | the project's own checks of targets that signoff does not measure (four-state reset, SLVT share, slice utilization, bump map, IR sum, flat timing, scan flush); `make checks-bad` shows each failing on a bad input |
| `make doc` | checks that every document parses |
| `$PYTHON_EXE scripts/layout_png.py GDS $FLOW_HOME/platforms/asap7/KLayout/asap7.lyp OUT.png 600` | draws a level's GDS as the small pictures in `runs/` (`fvc_slice_routed.png`, `fvc_top_routed.png`) |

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

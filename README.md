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

![Routed top, first layout of runs/top-09: four slices around the arm, the counter tables in the channel; M1 to M6 and cell outlines, drawn by scripts/layout_png.py](runs/fvc_top_routed.png)

## Status

`make ci` passes (6 passed, 0 failed, about 16 minutes, in a fresh clone with an empty
HOME at commit ef9e8df). The RTL is frozen at commit 97612f7 (see below).

`fvc_slice` is **signed off**: its whole `signoff run` ended **SIGNOFF PASS fvc_slice**
(27 checks) on the layout that the flow of commit fae2d9c made from a clean build folder
(runs/slice-11).

`fvc_top` is routed, finished and streamed to GDS with the signed-off slice merged in,
but it is **not signed off**. Its whole `signoff run` ended **SIGNOFF OPEN fvc_top** (26
checks pass; slack, clocks and electrical open) on the first layout of runs/top-09,
which the flow of commit ef9e8df routed and the ECO stage of commit 9a53608 finished.
DRC, LVS, routing, IR drop, the bench, gate-level simulation, equivalence, coverage and
mutants pass. It misses hold at FF by 10.1 ps at seven port registers of the inspection
inputs, clock-pin slew (83.2 ps at TT) at the same registers, and slew at 31 signal pins
(worst 450.4 ps at SS); each stands in `signoff/pending`. The design as a whole is
therefore **not signed off**. Both runs' figures are recorded in `runs/signoff.csv`.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| slice setup, func (extracted, 5% OCV, 25 ps) | WNS >= 0 | +14.1 ps SS, +214.8 ps TT, +268.8 ps FF, TNS 0 | runs/slice-11 (signoff) | fae2d9c |
| slice setup, shift | WNS >= 0 | +5,761.9 ps SS | runs/slice-11 (signoff) | fae2d9c |
| slice hold, func and shift | WNS >= 0 | +6.5 ps FF, +15.7 ps TT, +27.1 ps SS | runs/slice-11 (signoff) | fae2d9c |
| slice clock | signoff clocks check | port registers within 12.9 ps of the mean (limit 41.7), clock-pin slew 40.8 ps at TT (limit 60); passes | runs/slice-11 (signoff) | fae2d9c |
| slice electrical | Liberty and SDC limits | passes: worst slew 306.4 ps (limit 320) | runs/slice-11 (signoff) | fae2d9c |
| slice DRC, LVS, routing | clean | pass | runs/slice-11 (signoff) | fae2d9c |
| slice utilization | at most 53% (routed) | 50.47% (cells 5,056.2 um2 with buffers and taps, SRAMs 4,564.6 um2) | scripts/slice_utilization | fae2d9c |
| top setup, func | WNS >= 0 | +18.5 ps SS, +122.7 ps TT, +175.2 ps FF, TNS 0 | runs/top-09 first layout (signoff) | ef9e8df, 9a53608 |
| top setup, shift | WNS >= 0 | +567.9 ps SS | runs/top-09 first layout (signoff) | ef9e8df, 9a53608 |
| top hold, func and shift | WNS >= 0 | **-10.1 ps FF** (9 endpoints, TNS -61.1 ps) at `u_dispatch.ins_signature`; +2.2 ps TT, +17.6 ps SS | runs/top-09 first layout (signoff) | ef9e8df, 9a53608 |
| top clock | signoff clocks check | port registers within 21.1 ps of the mean (limit 41.7); **clock-pin slew 83.2 ps** at TT (limit 60, 7 pins) | runs/top-09 first layout (signoff) | ef9e8df, 9a53608 |
| top electrical | Liberty and SDC limits | **31 pins over 320 ps** at SS, worst 450.4 ps | runs/top-09 first layout (signoff) | ef9e8df, 9a53608 |
| top DRC, LVS, routing | clean | pass (0 router markers, 0 opens, 0 shorts) | runs/top-09 first layout (signoff) | ef9e8df, 9a53608 |
| top static IR at workload power (192.9 mW) | 2.0% | VDD 1.945%, VSS 1.841%; passes | runs/top-09 first layout (signoff) | ef9e8df, 9a53608 |
| IR of both levels at 1.25 x workload power | 3% per rail | VDD 2.766%, VSS 2.633%; passes | scripts/ir_sum | fae2d9c, ef9e8df |
| SLVT share | at most 25% of cells | slice 7.4%, top 5.9% (final) | scripts/slvt_share | fae2d9c, ef9e8df |
| flat timing across levels | WNS >= 0 | **fails**: hold -14.2 ps func SS and -7.5 ps shift SS at the bus inputs, -32.5 ps func FF at `u_dispatch.ins_signature[14]`, -13.6 ps shift FF from `u_slice3` to `bist_fail_q[19]`; setup +14.3 ps SS; hold inside the slices +4.5 ps FF | scripts/flat_timing final | fae2d9c, ef9e8df |
| scan chains | 21, each flushed | final netlists: 21 chains, 34,706 flops, SCAN PASS | `make scan-flush` | fae2d9c, ef9e8df |
| four-state reset | no control output unknown | final netlists: 26 outputs, none X or Z; passes | scripts/four_state_reset | fae2d9c, ef9e8df |
| hit latency | at most 14 cycles | 11 cycles | bench `latency` (signoff) | ef9e8df |
| neighbour bus latency | exactly 2 cycles | 2 cycles | bench `workload` (signoff) | ef9e8df |
| lookups and results per cycle | at least 0.99 | 0.9921 each (offered 125/126) | bench `workload` (signoff) | ef9e8df |
| coverage | 90% of lines and branches | slice 98.2% and 97.7%, top 98.7% and 98.3% | signoff coverage | fae2d9c, ef9e8df |
| mutants (default draw) | 85% of 30, 70% of 20 control | slice 28 of 30 and 19 of 20, top 29 of 30 and 20 of 20 | signoff mutants | fae2d9c, ef9e8df |
| mutants (seed 3, slice) | 85% of 30 | 27 of 30 | `--only mutants --seed 3` | b19415e |

## RTL freeze

The RTL is frozen at commit 97612f7, the last commit that changed `rtl/`. The routed
slice of run slice-11 has 5,056.2 um2 of cells (buffers and taps included, fill and decap
left out) and 4,564.6 um2 of SRAM (scripts/slice_utilization). At 53% utilization that
needs a core of 18,152 um2. With the slice 14.04 um wider than tall and the 0.54 um core
inset, this gives a slice of 143.01 x 128.97 um and a square die of 302.35 um (two
slices, the 12 um channel and two 2.16 um margins). The layout keeps its outline of
146.34 x 132.30 um (die 308.99 um), which puts the signed-off slice at 50.47%. Later RTL
changes need a reason from a report, a review or a failing test.

## Open items

Each stands in `signoff/pending` with its figure.

- `fvc_top` hold and clock-pin slew: seven port registers of the inspection inputs
  (`u_dispatch.ins_signature`) by the east die edge hang on a clock leaf whose buffer
  stands 31 um away; global routing keeps the tree's inner nets on M5 and up but routes
  leaves like signal nets, on M2 and M3. Their clock edge reads 83.2 ps at TT (limit 60)
  and they miss hold by up to 10.1 ps at FF. The ECO's threshold-voltage swaps cannot
  mend either.
- `fvc_top` slew: 31 pins over the 320 ps limit at SS (worst 450.4 ps), on nets that
  placement's average wire RC under-reads; the repair after legalization met them on
  that estimate.
- The flow of commit c80d9f9 moves each clock leaf buffer whose sinks lie over 20 um
  away to the sinks' median after the tree, and repairs slew, setup and hold (bus
  inputs excluded) on the global route's parasitics. Its layout (second layout of
  runs/top-09) was being routed when these figures were written, and is not judged here.
- Flat timing fails (scripts/flat_timing final, first layout of runs/top-09): hold at
  the bus inputs -14.2 ps at SS and -7.5 ps in shift, where the top alone reads +17.6 ps
  at SS; -32.5 ps at FF at `u_dispatch.ins_signature[14]` (the top alone -10.1 ps); and
  -13.6 ps at FF in shift from `u_slice3/u_tag1.bist_fail` to `bist_fail_q[19]`, a path
  the slice's view reads as met. The cause of the difference at the bus is not yet
  found. Setup passes (+14.3 ps at SS) and hold inside the slices passes (+4.5 ps at FF,
  after the slice's 6 ps hold margin of run slice-11).
- The func constraints of the top leave the setup paths from `scan_in` out (hold stays
  timed), and the crossings check lists them: with `scan_en` held low they end at scan
  multiplexers that select the functional input, and the bench drives random scan
  inputs in every run. No mode times `scan_en` itself switching (the slice's view gives
  its tree 1,848 ps at SS).
- Mutant survivors of the default draw: the slice's two BIST fail-flag mutants
  (`rtl/fvc_sram_tag.sv:51`, `rtl/fvc_sram_verdict.sv:51`) and the top's `bist_fail_q`
  bit 26 reset value, which need a failing memory that no port-level test can make; and
  the slice's control mutant `clear_q` stuck at 0 in `running = ~clear_q & ~init_busy_q`
  (`rtl/fvc_slice.sv:185`). That one differs only in the first cycle of a clear (a reset
  or the start of MBIST), where it may let one SRAM access through that the clear's
  initialization or MBIST then overwrites; no proof or test of this was made.
- Held packets of one flow wait for release as long as hits at line rate of another
  flow keep their slice's forward port full. The `backpressure` run reports the wait,
  but no bound is specified (doc/interface.rst).
- The design is over the plan's size at both levels (slice 29,591 synthesized cells
  and 34,024 at the end with buffers and taps, fill left out; top 31,558 placed), within
  the specification's limits of 46,000 and 36,000.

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

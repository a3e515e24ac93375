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

![Routed top, second layout of runs/top-09: four slices around the arm, the counter tables in the channel; M1 to M6 and cell outlines, drawn by scripts/layout_png.py](runs/fvc_top_routed.png)

## Status

`make ci` passes (6 passed, 0 failed, in a fresh clone with an empty HOME at commit
b892950; about 20 minutes beside other runs). The RTL is frozen at commit 97612f7 (see below).

`fvc_slice` is **signed off**: its whole `signoff run` ended **SIGNOFF PASS fvc_slice**
(27 checks) on the layout that the flow of commit fae2d9c made from a clean build folder
(runs/slice-11).

`fvc_top` is routed, finished and streamed to GDS with the signed-off slice merged in,
but it is **not signed off**. Its latest layout, the second of runs/top-09, made by the
flow of commit c80d9f9, passes setup, hold, slew and IR drop in sign-off, but its whole
`signoff run` ended **SIGNOFF FAIL fvc_top** (26 checks pass): the routing and DRC
checks found one M3 corner-spacing marker that the router had not reported, and one
clock pin reads 76.7 ps of slew at TT (limit 60); each now stands in `signoff/pending`. The first layout of runs/top-09
(flow of ef9e8df, ECO stage of 9a53608) ended **SIGNOFF OPEN** with 26 checks passed and
hold, clock-slew and signal-slew misses pending. The design as a whole is therefore
**not signed off**. The sign-off figures of both levels' latest runs are recorded in
`runs/signoff.csv`.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| slice setup, func (extracted, 5% OCV, 25 ps) | WNS >= 0 | +14.1 ps SS, +214.8 ps TT, +268.8 ps FF, TNS 0 | runs/slice-11 (signoff) | fae2d9c |
| slice setup, shift | WNS >= 0 | +5,761.9 ps SS | runs/slice-11 (signoff) | fae2d9c |
| slice hold, func and shift | WNS >= 0 | +6.5 ps FF, +15.7 ps TT, +27.1 ps SS | runs/slice-11 (signoff) | fae2d9c |
| slice clock | signoff clocks check | port registers within 12.9 ps of the mean (limit 41.7), clock-pin slew 40.8 ps at TT (limit 60); passes | runs/slice-11 (signoff) | fae2d9c |
| slice electrical | Liberty and SDC limits | passes: worst slew 306.4 ps (limit 320) | runs/slice-11 (signoff) | fae2d9c |
| slice DRC, LVS, routing | clean | pass | runs/slice-11 (signoff) | fae2d9c |
| slice utilization | at most 53% (routed) | 50.47% (cells 5,056.2 um2 with buffers and taps, SRAMs 4,564.6 um2) | scripts/slice_utilization | fae2d9c |
| top setup, func | WNS >= 0 | +2.8 ps SS, +136.1 ps TT, +197.8 ps FF, TNS 0 | runs/top-09 second layout (signoff) | c80d9f9 |
| top setup, shift | WNS >= 0 | +567.7 ps SS | runs/top-09 second layout (signoff) | c80d9f9 |
| top hold, func and shift | WNS >= 0 | +1.5 ps FF, +10.0 ps TT, +16.9 ps SS (first layout: -10.1 ps FF) | runs/top-09 second layout (signoff) | c80d9f9 |
| top clock | signoff clocks check | port registers within 28.5 ps of the mean (limit 41.7); **clock-pin slew 76.7 ps** at TT on `u_nbr_bus.first_data_q[0]` (limit 60, 1 pin) | runs/top-09 second layout (signoff) | c80d9f9 |
| top electrical | Liberty and SDC limits | passes: worst slew 302.2 ps at SS (limit 320) | runs/top-09 second layout (signoff) | c80d9f9 |
| top DRC, LVS, routing | clean | LVS passes; **DRC and routing fail on one M3 corner-to-corner spacing marker** at (248.57, 148.09) um, between `context_data[49]` and `net7788` (0 opens, 0 shorts; the router reported 0) | runs/top-09 second layout (signoff) | c80d9f9 |
| top static IR at workload power (192.9 mW) | 2.0% | VDD 1.945%, VSS 1.841%; passes | runs/top-09 second layout (signoff) | c80d9f9 |
| IR of both levels at 1.25 x workload power | 3% per rail | VDD 2.766%, VSS 2.633%; passes | scripts/ir_sum | fae2d9c, c80d9f9 |
| SLVT share | at most 25% of cells | slice 7.4%, top 5.8% (final) | scripts/slvt_share | fae2d9c, c80d9f9 |
| flat timing across levels | WNS >= 0 | **fails**: hold -18.4 ps func SS and -9.1 ps shift SS at the bus inputs, -24.5 ps at FF from `u_slice0/u_tag0.bist_fail` to `bist_fail_q[0]`; setup +14.3 ps SS; hold inside the slices +4.5 ps FF | scripts/flat_timing final | fae2d9c, c80d9f9 |
| scan chains | 21, each flushed | final netlists: 21 chains, 34,706 flops, SCAN PASS | `make scan-flush` | fae2d9c, c80d9f9 |
| four-state reset | no control output unknown | final netlists: 26 outputs, none X or Z; passes | scripts/four_state_reset | fae2d9c, c80d9f9 |
| hit latency | at most 14 cycles | 11 cycles | bench `latency` (signoff) | c80d9f9 |
| neighbour bus latency | exactly 2 cycles | 2 cycles | bench `workload` (signoff) | c80d9f9 |
| lookups and results per cycle | at least 0.99 | 0.9921 each (offered 125/126) | bench `workload` (signoff) | c80d9f9 |
| coverage | 90% of lines and branches | slice 98.2% and 97.7%, top 98.7% and 98.3% | signoff coverage | fae2d9c, c80d9f9 |
| mutants (default draw) | 85% of 30, 70% of 20 control | slice 28 of 30 and 19 of 20, top 29 of 30 and 20 of 20 | signoff mutants | fae2d9c, c80d9f9 |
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

The misses of the latest layouts stand in `signoff/pending` with their figures.

- `fvc_top` DRC and routing: one M3 corner-to-corner spacing marker (rule M3.S.6, 20 nm)
  at (248.57, 148.09) um between `context_data[49]` and `net7788` on the second layout of
  runs/top-09. The router's own check reported none; the first layout had none. No fix
  was tried: it needs a local rework of those two wires on the routed database.
- `fvc_top` clock-pin slew: 76.7 ps at TT (limit 60) on `u_nbr_bus.first_data_q[0]`,
  which the tree hung at the west die edge on a leaf whose other five sinks lie 60 to
  84 um east. The flow's rule that moves a leaf buffer to its sinks' median (commit
  c80d9f9) mended the first layout's seven such pins but serves the majority here; a
  sink this far from the rest needs a leaf of its own.
- Flat timing fails (scripts/flat_timing final, second layout of runs/top-09): hold at
  the bus inputs -18.4 ps at SS and -9.1 ps in shift, where the top alone reads +16.9 ps
  at SS, and -24.5 ps at FF from `u_slice0/u_tag0.bist_fail` to `bist_fail_q[0]`, a path
  the slice's view reads as met. The cause of the difference at the bus is not yet
  found. Setup passes (+14.3 ps at SS) and hold inside the slices passes (+4.5 ps at FF,
  after the slice's 6 ps hold margin of run slice-11).
- The first layout of runs/top-09 also missed hold at seven port registers by up to
  10.1 ps, clock-pin slew at the same registers (83.2 ps) and slew at 31 signal pins;
  the second layout's flow mended all three.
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
  and 34,024 at the end with buffers and taps, fill left out; top 32,695 at the end of
  runs/top-09, fill left out), within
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

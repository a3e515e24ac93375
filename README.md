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

![Routed slice (filler cells left out)](runs/fvc_slice_routed.png)

![Top after the clock tree: four slices around the arm and the channel](runs/fvc_top_cts.png)

## Status

`make ci` passes (6 passed, 0 failed, about 10 minutes, in a fresh clone at commit
8b5a29b). The RTL is frozen at commit 97612f7 (see below). `fvc_slice` is routed, filled and
streamed to GDS, and its whole `signoff run` ended **SIGNOFF FAIL** on one check,
electrical (scan-enable slew), with the other 26 checks passing. That miss now stands
in `signoff/pending`, which makes the slice's verdict OPEN, not PASS. `fvc_top` has its scan
chains and clock tree on the routed slice's views and has been globally routed, but it
is not detail-routed, has no GDS, and no whole `signoff run` has been made on it. The
design is therefore **not signed off**. Slice figures come from the sign-off run
`build/signoff/fvc_slice` on the layout that the flow of commit c0ff894 routed (its final database
written from the routed one by hand, runs/slice-09), recorded in `runs/signoff.csv` at
5fbc0d5; top figures come from the flow's own timing at the
stage named.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| slice setup, func (extracted, 5% OCV, 25 ps) | WNS >= 0 | +19.0 ps SS, +205.4 ps TT, +264.0 ps FF, TNS 0 | runs/slice-09 (signoff) | c0ff894 |
| slice setup, shift | WNS >= 0 | +5,740 ps SS | runs/slice-09 (signoff) | c0ff894 |
| slice hold, func and shift | WNS >= 0 | +5.3 ps FF, +26.8 ps SS | runs/slice-09 (signoff) | c0ff894 |
| slice clock | signoff clocks check | latency 236.0 ps, skew 47.3 ps, port registers within 14.8 ps of the mean, clock-pin slew 33.8 ps; passes | runs/slice-09 (signoff) | c0ff894 |
| slice electrical | Liberty and SDC limits | **fails**: 61 scan-enable pins over 320 ps, worst 411.4 ps at SS | runs/slice-09 (signoff) | c0ff894 |
| slice DRC, LVS, routing | clean | pass (0 router markers) | runs/slice-09 (signoff) | c0ff894 |
| slice utilization | at most 53% (routed) | 50.6% (cells 5,079 um2 with buffers and taps, SRAMs 4,565 um2) | scripts/slice_utilization on the final slice | c0ff894 |
| SLVT share | at most 25% of cells | slice 7.6% (final); top 6.3% (placed, runs/top-04) | scripts/slvt_share | c0ff894, 97612f7 |
| slice static IR at workload power | 0.4% (the slice's share) | 0.299% (2.09 mV) at 36.5 mW | runs/slice-09 (signoff) | c0ff894 |
| IR of both levels added at 1.25 x peak | 3% per rail | not measured: the top is not routed | | |
| top setup and hold after the tree (flow, routed slice views, placement estimates) | WNS >= 0 | func setup -7.3 ps (TNS -14.8 ps) SS, hold -0.1 ps FF; shift setup +492.4 ps, hold +10.0 ps; port registers within 30.7 ps of the mean | runs/top-06 | 8b5a29b |
| top global route | no overflow | 2,835 (at the west counter table) | runs/top-06 | 8b5a29b |
| flat timing across levels | WNS >= 0 | not run on final netlists (top not routed) | | |
| scan chains | 21, each flushed | slice final netlist: 4 chains of 1,756 to 1,757, SCAN PASS; chip with the placed top: 21 chains, 34,706 flops, SCAN PASS | `make scan-flush-slice`, `make scan-flush` | c0ff894, 7613929 |
| hit latency | at most 14 cycles | 11 cycles | bench `latency` (signoff) | 42b280f |
| neighbour bus latency | exactly 2 cycles | 2 cycles | bench `workload` (signoff) | 42b280f |
| lookups and results per cycle | at least 0.99 | 0.9921 each (offered 125/126) | bench `workload` (signoff) | 42b280f |
| coverage | 90% of lines and branches | slice 98.2% and 97.7%, top 98.7% and 98.3% | `--only coverage` | 42b280f |
| mutants (default draw) | 85% of 30, 70% of 20 control | slice 28 of 30 and 19 of 20, top 29 of 30 and 20 of 20 | `--only mutants` | 42b280f |

## RTL freeze

The RTL is frozen at commit 97612f7, the last commit that changed `rtl/`. The routed
slice has 5,079.2 um2 of cells (buffers and taps included) and 4,564.6 um2 of SRAM.
At 53% utilization that needs a core of 18,196 um2. With the slice 14.04 um wider than
tall and the 0.54 um core inset, this gives a slice of 143.17 x 129.13 um and a square
die of 302.62 um (two slices, the 12 um channel and two 2.16 um margins). The layout
keeps its outline of 146.34 x 132.30 um (die 308.99 um), which puts the routed slice at
50.6%, because the scan-enable repair still to come adds buffers. Later RTL changes
need a reason from a report, a review or a failing test.

## Open items

Each stands in `signoff/pending` with its figure.

- `fvc_slice` electrical: 61 scan-enable pins are over the 320 ps slew limit, worst
  411.4 ps. One BUFx5 drives 76 SE pins over 66 um. The fix is a fanout cap on the
  scan-enable tree at placement, which needs the slice flow again from placement.
- `fvc_top` is not routed. Global routing leaves an overflow of 2,835 at the west
  counter table. The two tables stand 33.6 um tall in the 40 um arm, so 600 to 850
  nets must cross them on M6 and two 3.2 um gaps. Laying the tables flat or standing
  them in the vertical channel is the fix we expect, and it changes the floorplan
  targets in `scripts/check_floorplan.py`. After the tree, func setup misses by 7.3 ps on
  `scan_in[4..7]` and `scan_in[12..15]`, which cross about 300 um from the west edge to
  `u_slice1` and `u_slice3`, and hold at FF by 0.1 ps (runs/top-06). Detailed routing,
  the top's ECO, final and GDS stages have never run. No whole `signoff run` exists for
  the top, so its checks, the top's IR, the IR sum, flat timing and the flush of the
  final top netlist have not run.
- The on-disk final slice was written from `routed.odb` by hand when the ECO stage
  started a full reroute late in the run, so `make flow-slice` will run that ECO again
  (about 55 minutes) before it agrees with its stamps.
- Mutants drawn with `--seed 3` leave the slice at 25 of 30, one below the bar (a
  free-map tail comparator, the BIST fail-flag mutants and a drain flag). The BIST
  compare and fail-flag mutants need a failing memory that the bench cannot make.
- Held packets of one flow wait for release as long as hits at line rate of another
  flow keep their slice's forward port full. The `backpressure` run reports the wait,
  but no bound is specified (doc/interface.rst).
- The design is over the plan's size at both levels (slice 29,591 synthesized cells
  and 31,503 placed, top about 27,400), within the specification's limits of 46,000 and
  36,000.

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

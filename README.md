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
8b5a29b). The RTL is frozen at commit 97612f7 (see below).

`fvc_slice` is **signed off**: its whole `signoff run` ended **SIGNOFF PASS fvc_slice**
(27 checks) on the layout that the flow of commit ed5426f made, run with the
configuration of commit b1fa9c5 and recorded in `runs/signoff.csv` at commit c0cf136
(runs/slice-10).

`fvc_top` is not signed off. With the counter tables moved to the vertical channel,
global routing ends with no overflow and the top meets setup and hold on placement's
estimates (runs/top-07). Its first detailed route left 35 router markers at ten bus pins
beside M7 straps; the pin rule is fixed and the top is being routed again. No whole
`signoff run` exists for the top yet, so the design as a whole is **not signed off**.
Top figures below come from the flow's own timing at the stage named.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| slice setup, func (extracted, 5% OCV, 25 ps) | WNS >= 0 | +14.1 ps SS, +214.8 ps TT, +268.8 ps FF, TNS 0 | runs/slice-10 (signoff) | ed5426f |
| slice setup, shift | WNS >= 0 | +5,761.9 ps SS | runs/slice-10 (signoff) | ed5426f |
| slice hold, func and shift | WNS >= 0 | +1.4 ps FF, +11.5 ps TT, +23.0 ps SS | runs/slice-10 (signoff) | ed5426f |
| slice clock | signoff clocks check | port registers within 12.9 ps of the mean (limit 41.7), clock-pin slew 40.8 ps at TT (limit 60); passes | runs/slice-10 (signoff) | ed5426f |
| slice electrical | Liberty and SDC limits | passes: worst slew 306.4 ps (limit 320), no capacitance over | runs/slice-10 (signoff) | ed5426f |
| slice DRC, LVS, routing | clean | pass (0 router markers, deck clean, LVS 7 of 7) | runs/slice-10 (signoff) | ed5426f |
| slice utilization | at most 53% (routed) | 50.5% (cells 5,056.2 um2 with buffers and taps, SRAMs 4,564.6 um2) | scripts/slice_utilization on the final slice | ed5426f |
| SLVT share | at most 25% of cells | slice 7.4% (final); top 6.3% (placed, runs/top-04) | scripts/slvt_share | ed5426f, 97612f7 |
| slice static IR at workload power | 0.4% (the slice's share) | 0.267% VDD, 0.265% VSS (1.87 mV) at 36.5 mW | runs/slice-10 (signoff) | ed5426f |
| IR of both levels added at 1.25 x peak | 3% per rail | not measured: the top is not signed off | | |
| top setup and hold at global route (sign-off constraints, placement estimates) | WNS >= 0 | func setup +29.7 ps SS, hold +8.0 ps FF; shift setup +551.7 ps, hold +10.0 ps; port registers within 26.1 ps of the mean (limit 41.7) | runs/top-07 | ed5426f |
| top global route | no overflow | 0 | runs/top-07 | ed5426f |
| top detailed route | 0 markers | 35 at ten bus pins beside M7 straps (first route); pin rule fixed, second route running | runs/top-07 | ed5426f |
| flat timing across levels | WNS >= 0 | not run on final netlists (top not routed) | | |
| scan chains | 21, each flushed | slice final netlist: 4 chains of 1,756 to 1,757, SCAN PASS; chip with the placed top: 21 chains, 34,706 flops, SCAN PASS | `make scan-flush-slice`, `make scan-flush` | ed5426f, 7613929 |
| hit latency | at most 14 cycles | 11 cycles | bench `latency` (signoff) | ed5426f |
| neighbour bus latency | exactly 2 cycles | 2 cycles | bench `workload` (signoff) | ed5426f |
| lookups and results per cycle | at least 0.99 | 0.9921 each (offered 125/126) | bench `workload` (signoff) | ed5426f |
| coverage | 90% of lines and branches | slice 98.2% and 97.7%, top 98.7% and 98.3% | `--only coverage` | 42b280f |
| mutants (default draw) | 85% of 30, 70% of 20 control | slice 28 of 30 and 19 of 20, top 29 of 30 and 20 of 20 | `--only mutants` | 42b280f |

## RTL freeze

The RTL is frozen at commit 97612f7, the last commit that changed `rtl/`. The routed
slice of run slice-09 had 5,079.2 um2 of cells (buffers and taps included) and 4,564.6 um2
of SRAM. At 53% utilization that needs a core of 18,196 um2. With the slice 14.04 um
wider than tall and the 0.54 um core inset, this gives a slice of 143.17 x 129.13 um and a
square die of 302.62 um (two slices, the 12 um channel and two 2.16 um margins). The
layout keeps its outline of 146.34 x 132.30 um (die 308.99 um), which puts the signed-off
slice at 50.5%. Later RTL changes need a reason from a report, a review or a failing test.

## Open items

Each stands in `signoff/pending` with its figure.

- `fvc_top` is not signed off. Its first detailed route (runs/top-07) left 35 router
  markers at the die edges, at ten bus pins on the M7 track beside a supply strap, where
  the spacing table asks 72 nm and the track leaves 48 nm. The pin rule now uses that
  spacing, and the top is routed again from placement. The top's ECO, final and GDS
  stages have not run on a routed top, and no whole `signoff run` exists for it, so its
  checks, the top's IR, the IR sum, flat timing and the flush of the final top netlist
  have not run.
- The slice's hold at FF is +1.4 ps alone. Flat timing can read a block's hold a few
  picoseconds worse than the block alone; it has not run yet.
- The func constraints of the top leave the setup paths from `scan_in` out (hold stays
  timed): with `scan_en` held low they end at scan multiplexers that select the
  functional input, and the bench drives random scan inputs in every run. No mode times
  `scan_en` itself switching (the slice's view gives its tree 1,848 ps at SS).
- Mutants drawn with `--seed 3` leave the slice at 25 of 30, one below the bar (a
  free-map tail comparator, the BIST fail-flag mutants and a drain flag). The BIST
  compare and fail-flag mutants need a failing memory that the bench cannot make.
- Held packets of one flow wait for release as long as hits at line rate of another
  flow keep their slice's forward port full. The `backpressure` run reports the wait,
  but no bound is specified (doc/interface.rst).
- The design is over the plan's size at both levels (slice 29,591 synthesized cells
  and 34,024 at the end with buffers and taps, fill left out; top about 27,700 at placement), within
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

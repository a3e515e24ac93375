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

![Routed top: four slices around the arm, the counter tables in the channel (filler cells left out)](runs/fvc_top_routed.png)

## Status

`make ci` passes (6 passed, 0 failed, about 14 minutes, in a fresh clone at commit
5cecb43). The RTL is frozen at commit 97612f7 (see below).

`fvc_slice` is **signed off**: its whole `signoff run` ended **SIGNOFF PASS fvc_slice**
(27 checks) on the layout that the flow of commit fae2d9c made from a clean build folder
(runs/slice-11).

`fvc_top` is routed, finished and streamed to GDS with the signed-off slice merged in,
but it is **not signed off**. Its whole `signoff run` ended **SIGNOFF FAIL** (23 checks
pass) on the layout that the flow of commit 45479b9 routed, finished without its ECO
(runs/top-07). It misses hold by 19.8 ps at the bus input registers, slew at 5 pins,
clock-pin slew at 23 bus registers and the static drop on VDD at the north counter
table; each stands in `signoff/pending`. The ECO that mends the first two did not
finish its reroute. Two further misses of that run, the scan inputs' crossings and a
stale pending row, are mended in the configuration since. The design as a whole is
therefore **not signed off**. Both runs' figures are recorded in `runs/signoff.csv`.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| slice setup, func (extracted, 5% OCV, 25 ps) | WNS >= 0 | +14.1 ps SS, +214.8 ps TT, +268.8 ps FF, TNS 0 | runs/slice-11 (signoff) | fae2d9c |
| slice setup, shift | WNS >= 0 | +5,761.9 ps SS | runs/slice-11 (signoff) | fae2d9c |
| slice hold, func and shift | WNS >= 0 | +6.5 ps FF, +15.7 ps TT, +27.1 ps SS | runs/slice-11 (signoff) | fae2d9c |
| slice clock | signoff clocks check | port registers within 12.9 ps of the mean (limit 41.7), clock-pin slew 40.8 ps at TT (limit 60); passes | runs/slice-11 (signoff) | fae2d9c |
| slice electrical | Liberty and SDC limits | passes: worst slew 306.4 ps (limit 320) | runs/slice-11 (signoff) | fae2d9c |
| slice DRC, LVS, routing | clean | pass | runs/slice-11 (signoff) | fae2d9c |
| slice utilization | at most 53% (routed) | 50.5% (cells 5,056.2 um2 with buffers and taps, SRAMs 4,564.6 um2) | scripts/slice_utilization | ed5426f |
| top setup, func | WNS >= 0 | +10.2 ps SS, +137.8 ps TT, +195.3 ps FF | runs/top-07 (signoff) | 45479b9 |
| top setup, shift | WNS >= 0 | +571.5 ps SS | runs/top-07 (signoff) | 45479b9 |
| top hold, func and shift | WNS >= 0 | **-19.8 ps FF** at the bus input registers (329 endpoints) | runs/top-07 (signoff) | 45479b9 |
| top clock | signoff clocks check | port registers within 25.0 ps of the mean (limit 41.7); **clock-pin slew 67.4 ps** at TT (limit 60, 23 pins) | runs/top-07 (signoff) | 45479b9 |
| top electrical | Liberty and SDC limits | **5 pins over 320 ps**, worst 358.0 ps | runs/top-07 (signoff) | 45479b9 |
| top DRC, LVS, routing | clean | pass (0 router markers, 0 opens, 0 shorts) | runs/top-07 (signoff) | 45479b9 |
| top static IR at workload power (192.2 mW) | 2.0% | **VDD 2.110%**, VSS 1.998% | runs/top-07 (signoff) | 45479b9 |
| IR of both levels at 1.25 x workload power | 3% per rail | VDD 2.971%, VSS 2.830%; passes | scripts/ir_sum | ed5426f, 45479b9 |
| SLVT share | at most 25% of cells | slice 7.4%, top 5.9% (final) | scripts/slvt_share | ed5426f, 45479b9 |
| flat timing across levels | WNS >= 0 | **fails**: func SS setup -42.8 ps (slice to forward arbiter), hold -15.4 ps (bus inputs), -0.7 ps inside the slices at FF | scripts/flat_timing final | ed5426f, 45479b9 |
| scan chains | 21, each flushed | final netlists: 21 chains, 34,706 flops, SCAN PASS | `make scan-flush` | ed5426f, 45479b9 |
| four-state reset | no control output unknown | final netlists: 26 outputs, none X or Z; passes | scripts/four_state_reset | ed5426f, 45479b9 |
| hit latency | at most 14 cycles | 11 cycles | bench `latency` (signoff) | 45479b9 |
| neighbour bus latency | exactly 2 cycles | 2 cycles | bench `workload` (signoff) | 45479b9 |
| lookups and results per cycle | at least 0.99 | 0.9921 each (offered 125/126) | bench `workload` (signoff) | 45479b9 |
| coverage | 90% of lines and branches | slice 98.2% and 97.7%, top 98.7% and 98.3% | signoff coverage | ed5426f, 45479b9 |
| mutants (default draw) | 85% of 30, 70% of 20 control | slice 28 of 30 and 19 of 20, top 29 of 30 and 20 of 20 | signoff mutants | b19415e, 45479b9 |
| mutants (seed 3, slice) | 85% of 30 | 27 of 30 | `--only mutants --seed 3` | b19415e |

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

- `fvc_top` hold: the bus input registers miss hold by up to 19.8 ps at FF. The tree
  step met it on placement's estimate of the 134 um from the die edge, but the routed
  bus runs straight on M7 and comes earlier. The ECO adds 651 hold buffers and mends
  the 5 slew pins too, but its full reroute left 147,917 markers after its first pass
  (the stage's own route leaves 11,086) and was stopped; the cause is not known.
- `fvc_top` clock-pin slew: 67.4 ps at TT on 23 bus registers (limit 60 ps).
- `fvc_top` drop: VDD reads 2.110% (limit 2.0%) at the north counter table in the
  channel, which only the channel's M5 and M6 straps feed. The fix is a denser grid over
  the tables at the floorplan.
- Flat timing fails: func SS setup -42.8 ps from `u_slice2`'s forward queue to the
  forward arbiter, a path the slice's view reads as met; the bus hold above; and hold
  inside the slices at -0.5 to -0.7 ps at FF, where the slice alone reads +1.4 ps.
- The func constraints of the top leave the setup paths from `scan_in` out (hold stays
  timed), and the crossings check lists them: with `scan_en` held low they end at scan
  multiplexers that select the functional input, and the bench drives random scan
  inputs in every run. No mode times `scan_en` itself switching (the slice's view gives
  its tree 1,848 ps at SS).
- Mutant survivors that no port-level test can kill: the slice's BIST write-enable and
  fail-flag mutants (they need a failing memory) and a `read_q` clear that differs only
  for a one-cycle reset, which the specification does not allow.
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

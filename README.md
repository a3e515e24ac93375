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

![Placed top: four slices around the spine](runs/fvc_top_placed.png)

## Status

The RTL, testbench, Murphi models, constraints and the flow through placement of both
levels are in, and `make ci` passes (6 passed, 0 failed, about 14 minutes, at commit
319d490). Neither level has a clock tree, routing or GDS yet, so the design is
**not signed off**. Figures below come from the commit named in each row.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| core clock, setup at SS (placed, ideal clock, 5% OCV, 25 ps) | WNS >= 0 (placement aim -42 ps) | slice +76.9 ps, top +45.4 ps | runs/slice-06, runs/top-04 | df76799, 97612f7 |
| shift mode setup at SS (placed) | WNS >= 0 | slice +5,757 ps, top +547.1 ps | runs/slice-06, runs/top-04 | df76799, 97612f7 |
| hold at FF | >= 0 after the tree | not measured (no clock tree) | | |
| hit latency | at most 14 cycles | 11 cycles | bench `latency` | 319d490 |
| neighbour bus latency | exactly 2 cycles | 2 cycles | bench `workload` | 319d490 |
| lookups and results per cycle | at least 0.99 | 0.9921 each (offered 125/126) | bench `workload` | 319d490 |
| SLVT share | at most 25% of cells | slice 7.7%, top 6.3% (placed) | runs/slice-06, runs/top-04 | df76799, 97612f7 |
| slice utilization | at most 53% (routed) | 48.7% placed | runs/slice-06 | df76799 |
| static IR at 1.25 x peak | 3% per rail, levels added | not measured by signoff (needs routing); the flow's own estimate of the top alone: 1.27% VDD, 1.15% VSS at 91 mW (estimate) | runs/top-02 (placed run G) | working tree recorded in fd11326 |
| cells at first synthesis | plan 23,000 a slice, 18,000 top | slice 36,006 (24 entries), top 24,965 | runs/slice-01, runs/top-01 | 818643e, top from the working tree before its first commit |
| mutants (signoff) | 85% of 30, 70% of 20 control | slice 93.3% and 95%, top 90% and 80% | CI (`make ci`) | 319d490 |

`PENDING_ENTRIES` is 16, the value in the allowed 16 to 30 that comes nearest the
planned 23,000 cells a slice. At 16 the slice still has about 29,600 cells, so the
outline was derived from the measured area: the slice is 146.34 x 132.30 um and the
die 308.99 um square (runs/slice-06, runs/top-02).

## Open items

- Clock trees, scan chain stitching, routing, GDS and a whole `signoff run` on either
  level have not been made. Hold, IR drop, DRC, LVS, antenna and power are therefore not
  measured.
- The design's size is over the plan at both levels (see above), though within the
  specification's cell limits of 46,000 (slice) and 36,000 (top).
- Held packets of one flow wait for release as long as hits at line rate of another flow
  keep their slice's forward port full. The `backpressure` run reports the wait but no
  bound is specified (doc/interface.rst).
- Mutants that still survive the bench (CI run at 319d490): in the top, four pseudo-LRU
  mutants in sets that the every-set replacement case drives in one slice only, the
  context re-read mutant (it changes only the timing of a request, which the
  specification does not fix), a miss-queue write mutant not yet analysed, and the top's
  fail-map reset bit; in the slice, the BIST fail-flag mutants, which need a memory
  fault that the bench cannot inject, and an initialization mutant the proof left
  undecided. Each needs a better test.
- `tests/unit/fvc_ahb_slave_run.sh` fails its case of an AHB master that leaves reset a
  cycle before the slave when clk runs at 450, 3,700 or 5,000 ps. It passes at the
  specified 833 ps. The case stays in as a listed miss.
- The project's own checks (`make checks`) that need routed databases (`ir_sum`,
  `flat_timing` on final netlists) cannot run yet and fail. They stand in
  `signoff/pending`, with the unit bench miss above.

## Tools

The project needs these installed tools: `signoff` (the sign-off command; only SIGNOFF
PASS from it is sign-off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`),
OpenROAD, Yosys with its built-in slang front end, Verilator, Icarus Verilog, and, for
`make model` only, the Debian package rumur.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: both levels' `signoff run --only lock,design,bench,mutants`, the slice flow through global placement with its checks, `signoff run --early` on each level |
| `make bench` | the top-level testbench on the RTL, every run in `tb/plusargs.txt` |
| `make model` | the two Murphi models (outside CI) |
| `make flow` | both levels through placement; `make slice-place`, `make top-place` for one level |
| `make checks` | the project's own checks of targets that signoff does not measure |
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

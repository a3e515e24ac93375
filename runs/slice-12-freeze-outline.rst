Slice 12: the freeze outline and the release share
===================================================

The specification's limits now hold the slice to the outline fixed at RTL freeze,
at most 18,450 um2 of die. Run 11 kept the older 146.34 x 132.30 um. This run lays
the slice out at 143.01 x 128.97 um (18,444 um2) and takes in the one RTL change
since the freeze, the release share of ``rtl/fvc_slice.sv``. A slice now starts no
lookup after three cycles without a release while a draining queue holds packets,
which bounds a held packet's wait under hits at line rate (design review K2).

Outline
-------

The derivation at freeze gave a core of 18,152 um2 inside 0.54 um margins. On the
site grid (0.054 x 0.27 um) that core rounds down to 473 rows of 2,628 sites,
141.91 x 127.71 um (18,124 um2), which would put run 11's cells at 53.08%. The core
now keeps one row and five sites from each die edge, so it holds 475 rows of 2,638
sites, 142.45 x 128.25 um (18,270 um2). The top's die follows at 302.29 um square.

Run
---

Commit ee41850 (8 threads, beside other experiments, so the machine was
loaded up to 22 threads): synthesis 66 s, floorplan 61 s, placement 262 s, tree
80 s, global and detailed routing 4,375 s, ECO 117 s, final 188 s, views 116 s.
Global routing had no overflow. The detailed router's count went 12,065, 1,659,
1,096, 40, 14, 12 and then 0. The ECO needed no repair round, and the threshold
swaps took hold at FF from +3.0 to +6.6 ps::

   [INFO FLW-0950] eco before: setup slow WNS 4.3 TNS 0.0, hold fast WNS 3.0 TNS 0.0, hold slow WNS 16.2, 0 slew misses
   [INFO FLW-0950] eco round 1 (10 swaps): setup slow WNS 8.4 TNS 0.0, hold fast WNS 6.6 TNS 0.0, hold slow WNS 22.7, 0 slew misses
   [INFO FLW-0952] eco: 10 cells take another threshold voltage (10 swaps), no cell added or moved

``scripts/slice_utilization build/fvc_slice/out/final.odb``::

   slice_utilization: 34041 cells 5062.3 um2 (buffers and taps included), 6 SRAMs 4564.6 um2, fill and decap left out 8178.3 um2
   slice_utilization: 52.69% of the core (at most 53%)

Sign-off
--------

The first whole run (``signoff run signoff/fvc_slice.toml -j 6 --record``) ended
``SIGNOFF FAIL fvc_slice: 27 passed; failed: gatesim``. Every check of the layout
passed, and so did ``goals`` with the new outline limit. ``gatesim`` failed the new
``mbist`` run on both netlists::

   CHECK FAILED at cycle 2929: MBIST fail map 05000000, expected 05000031

The planted faults were named by instance path (``u_slice0.u_tag0``), and the
sign-off's flattened netlists put ``u_`` before each flattened name
(``\u_u_tag0.u_macro``), so no slice macro took its fault. The SRAM models now count
a doubled ``u_`` once when they match names. The second whole run on the same layout,
at commit 145e146, took 24 minutes on 6 cores beside the top's routing::

   SIGNOFF PASS fvc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================ ============ ============ ============
figure                           run 11       run 12       limit
================================ ============ ============ ============
die                              19,360.8 um2 18,444 um2   18,450 um2
utilization (routed)             50.47%       52.69%       53%
setup WNS func SS                +14.1 ps     +8.4 ps      0
setup WNS func TT / FF           +214.8 ps /  +178.7 ps /  0
                                 +268.8 ps    +238.0 ps
hold WNS FF / TT / SS            +6.5 / +15.7 +6.7 / +12.4 0
                                 / +27.1 ps   / +20.3 ps
setup WNS shift SS               +5,761.9 ps  +527.5 ps    0
clock-pin slew (TT)              40.8 ps      36.6 ps      60 ps
worst slew (FF)                  306.4 ps     296.9 ps     320 ps
IR drop VDD / VSS                0.267 /      0.311 /      0.4%
                                 0.265%       0.264%
mutants, all / control           28/30, 19/20 30/30, 19/20 85%, 70%
coverage, lines / branches       98.2 / 97.7% 100 / 100%   90%
cells (synthesis)                29,591       29,736       46,000
power (workload, TT)             n/a          36.6 mW      n/a
================================ ============ ============ ============

Shift setup fell from +5.8 ns to +527.5 ps because ``scan_en`` is now free in ``shift``
with an input delay of 7 ns, the top's 3 ns share included (design review K1). The
worst path is the slice's own tree, ``scan_en`` to ``u_plru.g_set[35].bits[2]/SE``.

The ``mutants`` check now kills the BIST fail-flag mutants of the tag and verdict
wrappers with the planted faults. Its one survivor is the control mutant of
``clear_q`` in ``running`` (``rtl/fvc_slice.sv:188``), which no port can see (design
review K4).

Not checked here: flat timing of this slice under the top, which follows with the
top's layout (top-10).

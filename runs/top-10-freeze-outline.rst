Top 10: the freeze outline, with the closure fixes
===================================================

The top was laid out on the freeze outline (die 302.29 um square, slices of
143.01 x 128.97 um) on the views of the signed-off slice-12, with the fixes of
the closure review (doc/design_review.rst, K1 to K10): clock leaves of their
own for outlying registers, M6 blocked over the slices and the bus patch
retired, the early derate of 0.80 on the slices' arcs in the flow, the
``scan_en`` budget in the repair after global routing, 6 ps of hold in the ECO,
and the router's whole-database check before GDS.

Floorplan and placement
-----------------------

A first pass on the abstract of the placed slice read the two figures that had
little margin on the old outline. ``make top-ir TOP_IR_STAGE=placed`` gave
1.42% on VDD and 1.55% on VSS with each slice counted at 17.8 mW (limit 2.0%),
and ``make top-timing`` gave setup +39.0 ps with ideal clocks. The die came out
as planned::

   Die 302.292 um square, slice 143.010 x 128.970 um, channel 11.952 um, arm 40.032 um

The 50 um bump array keeps 6 x 6 bumps (18 of each net), its outer columns and
rows 26.1 um from the die edges.

Flow
----

Commit 5c7fcca, 8 threads, beside the slice's sign-off and CI: synthesis to
placement 9 minutes, tree 76 s, global routing 207 s, detailed routing 83
minutes. The tree stage gave 14 groups of outlying registers leaves of their
own, and its leaf check passed::

   [INFO FLW-0939] post_cts: 14 register groups on leaves of their own, every leaf within 25 um

Global routing had no overflow (22.7% of the resources used, M7 1.4%). Its
repair ended at setup +10.1 ps at SS. ``make top-timing`` on the global route's
database read shift setup at +530.6 ps, the ``scan_en`` paths into the slices
included. The detailed router went from 11,734 violations to 1 and stayed there
to its last iteration::

   violation type: Short
	srcs: obstruction:  net:nbr_out_data[300]
	bbox = (157.2850, 277.1840) - (157.3550, 277.2160) on Layer M6

The net's own M7 run (x 157.456 um) reaches its pin cleanly. Besides it the
router left a loop: a second M7 segment at x 157.328 um and an M3 wire at
x 157.329 um, both from y 170.7 to 277.2 um, joined by a via stack at the top.
The M3 wire lies in the 0.17 um strip between ``u_slice3``'s outline (x from
157.158 um) and the slice's own obstructions, which stop short of the outline,
and the stack's M6 landing is the short against the top's new M6 blockage. The ECO's swaps then took hold at FF from +1.7 to +6.1 ps
and mended 9 slew misses (46 swaps)::

   [INFO FLW-0950] eco round 1 (46 swaps): setup slow WNS 10.1 TNS 0.0, hold fast WNS 6.1 TNS 0.0, hold slow WNS 25.5, 0 slew misses

``top-drc`` found the short (and no tile-edge marker) and started to route the
net again, which is a whole detailed route. That run was stopped for time.

Sign-off on a database finished by hand
---------------------------------------

To read every other class on the new outline, the ECO's database was finished
by ORFS's ``do-finish do-gds`` by hand, outside the flow's stages, and
``signoff run signoff/fvc_top.toml -j 8 --record`` was run on it (58 minutes). These
figures do not come from a flow output::

   SIGNOFF FAIL fvc_top (not signed off): 26 passed; failed: routing, ir, slack; not applicable: frozen, antenna, rebuilt, faults, record

======================== =========================================== ==========
check                    result                                      limit
======================== =========================================== ==========
slack, func              setup +11.4 ps SS, +136.3 TT, +175.2 FF;    0
                         hold +6.1 ps FF, +13.5 TT, +25.5 SS
slack, shift             fails on 93 AHB-chain flops: ``scan_en`` to 0
                         ``u_ahb_slave.hrdata[24]/SE`` -4.58 ns SS,
                         -4.05 ns FF, under the 833.3 ps crossing
                         bound
clocks                   passes: clock-pin slew 28.7 ps at TT, port  60 ps TT,
                         registers within 27.1 ps of the mean        41.7 ps
routing                  fails: the M6 short above                   clean
ir                       VDD 1.771%; VSS 19.9% at the north counter  2.0%
                         table (139 mV at 152.78, 188.04 um)
drc, lvs                 pass (the short is against a blockage,      clean
                         which the GDS does not hold)
every other check        passes: mutants 30 of 30 and 20 of 20,
                         coverage 99.8% and 99.5%, power 193.5 mW
======================== =========================================== ==========

The VSS drop is new on this die. Over both counter tables the database holds 25
M6 straps of VDD from the SRAM grid and none of VSS. pdngen trims each of these
straps to the M5 straps that it meets, and on this die only one pair of the
core's M5 straps crosses each 8.36 um table (two on the old die), so the VSS
straps had one connection and were dropped. The tables' VSS current then leaves
through two M5 straps.

Two trials on the floorplan alone (``make top-floorplan``, not committed) show
that this is not the whole cause. With M5 straps of the SRAM grid's own at half
the core's pitch, 25 VSS M6 straps and 75 V5 vias of each net appeared over each
table. But the M6 straps still span only 150.9 to 156.4 um, between the outer M5
straps, and the two nearest VSS M7 straps lie at 147.34 to 147.89 um and 157.58
to 158.13 um, just off the table (148.60 to 156.96 um), so no VSS M6 strap over
a table reaches M7. A VDD M7 strap (152.46 to 153.01 um) crosses both tables.
On the old die the tables stood 3.3 um further east and a strap of each net
crossed them. A halo of 2 um in x changed nothing. The fix needs the tables and
the M7 strap pattern in phase, so that a strap of each net crosses every table.

``flow/fvc_top/pdn.tcl`` now moves the M7 pattern east by whole tracks until a
strap's west edge lies 0.5 um inside the tables' west edge (commit d991971).
On the floorplan that this makes, a VSS strap (149.14 to 149.68 um) and a VDD strap
(154.26 to 154.80 um) cross both tables, and each table has 25 M6 straps, 25 V5
and 25 V6 vias of each net. ``check_floorplan.py top`` passes on the new
placement, placement's repair ended without a setup miss as before, and
``make top-ir TOP_IR_STAGE=placed`` reads 1.48% on VDD and 1.43% on VSS. The
routed top and its sign-off on this grid have not been run.

Flat timing
-----------

``scripts/flat_timing final`` on this layout:

=============== ============ ============ ============ ============
                func SS      func FF      shift SS     shift FF
=============== ============ ============ ============ ============
setup WNS       +8.6 ps      +172.8 ps    -4,576.6 ps  -4,051.2 ps
hold WNS        +25.5 ps     +5.4 ps      +25.5 ps     +5.4 ps
=============== ============ ============ ============ ============

Hold across the slice boundary now passes: the worst hold is inside a slice
(+5.4 ps at FF), and every slice output group holds by 13 ps or more at FF. The
shift misses are the same 93 AHB-chain flops. ``scan_en`` reaches the slices'
flops with +167.4 ps of setup at SS (u_slice1). Clock insertion at SS is
357.2 to 485.5 ps at the top's registers and 300.8 to 422.7 ps at the slices'
(skew 184.7 ps over all 34,625 registers); at FF 218.7 to 301.6 ps and 181.9 ps
up, skew 119.6 ps.

Next
----

* ``flow/fvc_top/pre_global_route.tcl`` now also blocks M1 to M5 for 1 um inside
  each slice's side and outer edges, which hold no pins (the commit after
  d991971). With it and the moved M7 pattern, ``make top-grt`` placed and built
  the tree again (19 register groups on leaves of their own, the leaf check
  passed) and routed globally with no overflow and setup +12.2 ps at SS. The
  detailed route has not been run.
* Route and sign off the top on the moved M7 pattern. ``top-ir`` read VSS at 1.55%
  on top-10's placed database, so its model of the tables differs from the
  sign-off's, and that needs finding too.
* ``scan_en`` into the AHB chain: the crossing bound and the 4 ns budget cannot
  both hold (open in the README).

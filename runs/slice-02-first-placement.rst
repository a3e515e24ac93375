Slice 02: outline and first placement
=====================================

This run took the slice from synthesis through the scan swap, the floorplan,
the power grid and placement with timing repair, at 24 pending entries and
the slice RTL of commit 6111a79. It set the outline that later runs keep until
the RTL is frozen.

Outline
-------

We size the core so that standard cells, after their growth to routing, and
the six SRAMs fill 53% of it, and make the slice 14 um wider than tall.

* Standard cells at the first synthesis: 4,932 um2 (run 01).
* The scan swap replaces 7,921 ``DFFHQNx1`` (0.2916 um2) by ``SDFHx1``
  (0.3645 um2), which adds 577 um2, so the scan netlist has 5,509 um2.
* Growth from the scan netlist to routing is 8 to 24% on ASAP7 blocks of this
  size. We took 16%, which gives 6,390 um2.
* The SRAMs cover 4 x 702.24 + 1,404.48 + 351.12 = 4,565 um2.
* The core is then (6,390 + 4,565) / 0.53 = 20,670 um2. With W = H + 14,
  H = -7 + sqrt(49 + 20,670) = 136.9 um and W = 150.9 um.

Rounded to whole sites (0.054 um) and rows (0.27 um), the core is
150.93 x 136.89 um (20,661 um2). The die adds 0.54 um on each side for the
outer rails and the pins, so the outline is 152.01 x 137.97 um. This is
larger than the plan's 129 x 115 um, because the slice has 41% more cell
area than planned. A square die of 2 x 152 + 12 = 316 um follows for the
top.

The SRAM row along the south edge is 121.96 um long with three 10 um
channels, so 29 um of rows remain east of tag way 3.

Placement
---------

Global placement ran timing-driven at a target density of 0.62, then
``repair_design``, detailed placement and ``repair_timing`` at both corners.
The repair log reads::

   [INFO RSZ-0094] Found 300 endpoints with setup violations.
          0* | ... |  -21.299 | ... |    300 | write_row_q\[127\]$_DFF_P_/D
       final | ... |    1.028 | ... |      0 | write_row_q\[33\]$_DFF_P_/D
   [INFO RSZ-0046] Found 150 endpoints with hold violations.
           0 | ... | -14.062 | -1241.777 | u_verdict.u_macro/wd_in[15]
   [INFO RSZ-0032] Inserted 150 hold buffers.

Our own report after legalization (``flow/common/timing_report.tcl``, ideal
clocks, placement parasitics) gives:

==================== ============ ============ =========== ==========
constraints          setup WNS SS setup TNS SS hold WNS FF hold TNS
==================== ============ ============ =========== ==========
flow (scan_en free)  -0.7 ps      -0.7 ps      0.0 ps      0.0 ps
func                 -0.7 ps      -0.7 ps      0.0 ps      0.0 ps
shift                +5,680 ps    0            0.0 ps      0.0 ps
==================== ============ ============ =========== ==========

The worst path starts at tag way 3's read (239.8 ps with the 10% derate on
the typical-only view), runs through the 54-bit way compare (XNOR and an
OR4/OR5 tree, 306 ps), the hit decision and a ``BUFx24`` with fanout 34, and
ends in ``write_row_q``, the verdict row written back by an install. The
slice RTL has since moved the verdict select and the install way into S3
(commit bee48d1), which takes the hit decision off this path.

==================== ============= =============
figure               before repair after repair
==================== ============= =============
setup WNS at SS      -21.3 ps      -0.7 ps
violating endpoints  300           1
hold buffers         0             150
cells                31,729        31,879
SLVT share           --            10.1%
utilization          --            47.9%
==================== ============= =============

Utilization counts cells, taps and SRAMs over the core. The placed cells take
5,332 um2, only 1.5% more than the scan netlist, because timing-driven
placement removes ABC's buffers before it repairs. The 53% limit leaves room
for 6,386 um2 of cells, 21.6% above the scan netlist, for the clock tree and
the hold buffers that follow.

The picture ``runs/fvc_slice_placed.png`` first showed this run's placed
slice and now shows the latest run's (06): SRAMs in dark blue, scan flops red, clock
gates yellow, buffers green, other logic light blue, and the pins on the
north edge in black.

Placement and repair in this run worked without the timing derates, which
the flow's intermediate SDC had lost (run 04). The figures above come from
our own report, which applies them.

Times on 6 threads: synthesis 76 s, floorplan 68 s, placement with repair
272 s.

Not checked here: clock tree, routing, IR drop, and the pending table's
allocate-and-match loop at its final RTL. Figures rest on the typical-only
SRAM views and are estimates where the SRAMs are on the path.

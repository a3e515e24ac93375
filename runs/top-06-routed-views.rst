Top 06: the top on the routed slice's views
===========================================

These runs take the top from synthesis to a routed database on the views
that the slice's owner wrote from the routed slice at 00:03
(``build/fvc_slice/out``), with the flow of run top-05 and eight threads
(``TOP_THREADS``). The slice view gives its clock pin 4.5 fF and an
insertion delay of 192 to 205 ps at SS (139 to 150 ps early) and 80 to
112 ps at FF.

Clock tree
----------

The tree was built as planned in top-05 (``make top-cts``), with 24 delay
buffers to bring the registers to the slices' latency and 1,809 hold buffers
from the repair after it. Figures from ``make top-timing
TOP_TIMING_STAGE=cts`` on placement's wire estimate:

=============================== ================= =================
figure                          SS                FF
=============================== ================= =================
clk register latency            336.4 to 424.2 ps 209.9 to 265.0 ps
clk mean latency                385.9 ps          240.4 ps
port registers from the mean    49.5 ps           30.6 ps
slice clock pins                177.0 to 212.8 ps 115.9 to 141.1 ps
hclk register latency           115.8 to 119.9 ps 71.1 to 75.5 ps
func setup / hold               -12.7 / n.a. ps   n.a. / +3.1 ps
shift setup / hold              +489.8 / n.a. ps  n.a. / +10.0 ps
=============================== ================= =================

A slice pin at 190 ps and the view's 200 ps meet the registers' mean of
386 ps. Two things miss:

- The lookup input registers behind ``u_ingress.u_key_gate`` (``t1_key``,
  ``t1_handle``, ``t1_length``, 358 registers) are clocked 37 to 50 ps
  before the mean at SS. The sign-off tool allows 5% of the period (41.7 ps)
  at port registers. ``post_cts.tcl`` now puts a BUFx2 ahead of the gate's
  clock pin, made in the database since ``insert_buffer`` stopped there
  with ``EST-0104 inconsistent parasitics state``. The tree of 02:40 (views
  of 02:02) then reads:

  ============================= ============ ============ ============ ============
  figure                        SS before    SS after     FF before    FF after
  ============================= ============ ============ ============ ============
  clk register latency (ps)     336 to 424   351 to 424   210 to 265   212 to 266
  port registers from mean (ps) 49.5         30.7         30.6         18.4
  func setup WNS / TNS (ps)     -12.7/-20.1  -7.3/-14.8   n.a.         n.a.
  func hold WNS (ps)            n.a.         n.a.         +3.1         -0.1
  hold buffers after the tree   1,809        1,787        n.a.         n.a.
  ============================= ============ ============ ============ ============

- ``scan_in[12]`` to ``scan_in[15]`` cross the whole arm to ``u_slice3`` and
  miss setup in func by 12.7 ps (7.3 ps on the later tree, where the chains
  into ``u_slice1`` miss too)::

      u_slice3/scan_in[2]   ...   -12.7 slack (VIOLATED)

  The port's 415 ps outside share, the registers' mean of 386 ps and the
  slice pin's 191 ps leave about 240 ps for 300 um of wire.

Global routing
--------------

With the bus held back, global routing left an overflow of 2,540, all of it
at the west counter table::

    M4              480328        177164           36.88%             3 /  0 / 1166
    M6              363240         91168           25.10%             4 /  1 / 1050
    Total          2805725        615565           21.94%            12 /  5 / 2540

In a 40 um arm a 33.6 um table leaves the arm's traffic only M6 over it and
two gaps of 3.2 um. About 830 nets cross the arm at that table, and 540 to
600 at the east table and the context SRAM. The tables were first moved east
of the centre, where the fewest nets cross, and the layer adjustments were
lowered at global routing, which took the overflow from 4,437 to 2,540. It
does not clear, because the cut itself is short of tracks. We let global
routing end congested and left the rest to the detailed router.

The lasting fix is in the floorplan: the tables lying flat (R90 or R270,
8.4 um tall) or standing in the vertical channel. Both break the floorplan
check's targets for the top (orientation MY and R0, inside the arm), so they
were not taken here.

Global routing's repair was left out (``SKIP_INCREMENTAL_REPAIR``), because
each incremental route after it took over ten minutes on the congested arm.
Two more stops followed, each a full global route later:

- ``GRT-0116`` at the incremental route around the power recovery, because
  ``global_route`` resets the congestion setting on every call.
- ``EST-0005 Run global_route before estimating parasitics`` once that
  incremental route was let end congested.

``pre_global_route.tcl`` now wraps ``global_route`` so that every call allows
congestion, and skips the incremental pair, which holds nothing while repair
and power recovery are off. The same estimate then stopped once more after
the antenna step's own incremental route, and ASAP7 has no antenna rules, so
that step is left out too. The run of 02:49 (tree of 02:40) then completed
``make top-grt``, with the bus bits' guides in place::

    Total          2818548        628080           22.28%            12 /  7 / 2835
    [INFO FLW-0947] bus_guides: guides of 1152 bus bits replaced
    grt slack slow: setup WNS -72.8 TNS -2710.5, hold WNS -75.9 TNS -34262.5
    grt slack fast: setup WNS 104.7 TNS 0.0, hold WNS -63.5 TNS -29646.8

These slacks are in the flow's constraints, with ``scan_en`` free. The worst
setup paths end on scan enable pins (``u_dispatch.gen_slice[3].u_req_gate``
SE at -72.8 ps, ``u_nbr_bus.out_data`` SE at -57 ps), which no mode times.
The hold misses were not examined.

Sign-off on the tree
--------------------

A copy of the configuration under ``build/`` that names the tree's database
(``build/fvc_top/scratch/cts_r06e.odb``, views of 00:03) was run with
``--only crossings`` and then ``--only structure,sdc,constrained,exceptions,
macros,grid,placement``::

    PASS  crossings    8 of 8 items passed, 47 s
    PASS  placement    4 of 4 items passed, 5 s
    FAIL  grid         6 of 7 items passed, 24 s
            fail connected/VSS: 8 pins and shapes are cut off: PHY_EDGE_ROW_0_2_Left_633/VSS, ...
    FAIL  macros       14 of 15 items passed, 26 s
            fail lef/fvc_slice: 12 differences from the LEF that the layout was made with: ...
    FAIL  structure    5 of 6 items passed, 27 s
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": htrans[0]

- The routing blockages in the die margins were made at the floorplan, so
  the grid left the rails of the vertical channel's end rows unconnected.
  They are now made at global routing.
- The slice's owner wrote the views again at 02:02, and the LEF's
  obstructions changed. The run started at 02:11 is on the new views.
- ``htrans[0]`` is unread by design, and is now listed with its reason.
- ``sdc``, ``constrained`` and ``exceptions`` need routed nets and stopped
  with ``extraction found no routed net``.

What did not run
----------------

No detailed route, ECO, final report, GDS or whole sign-off run was made on
the top. The drop, power, DRC, LVS, routing and timing checks on extracted
parasitics have no figures yet.

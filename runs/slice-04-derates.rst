Slice 04: derates lost after the floorplan
==========================================

Reading the SDC that the flow hands from stage to stage showed that
``write_sdc``, which writes ``2_1_floorplan.sdc`` and its copies, leaves out
every ``set_timing_derate``. The clock, the port delays, the drivers and the
loads survive, but from global placement on, placement and repair timed the
slice without the 5% OCV and without the 10% derate on the SRAMs. Our own
reports read the committed SDC and so did include them, which hid the gap::

   $ grep -c derate results/asap7/fvc_slice/base/3_place.sdc
   0

The fix is ``flow/common/constraints.tcl``, which reads the flow's own SDC
again (``read_sdc $::env(FVC_SDC)``) in ``PRE_GLOBAL_PLACE_TCL``,
``PRE_RESIZE_TCL`` and ``PRE_REPAIR_TIMING_POST_PLACE_TCL``. The stages that
follow the tree will need the same, as the port budgets do.

The slice RTL moved on between runs, so the runs below differ in RTL as well
as in this fix. All figures come from ``flow/common/timing_report.tcl`` on the
placed database with the committed mode SDCs and ideal clocks.

================== =========== =========== ========== ========= ====== =====
run                slice RTL   WNS func SS TNS        hold FF   SLVT   util
================== =========== =========== ========== ========= ====== =====
02                 6111a79     -0.7 ps     -0.7 ps    0.0 ps    10.1%  47.9%
04a, no derates    2937237     +91.9 ps    0          -0.5 ps   11.2%  47.7%
04b, derates kept  a5ab272     +92.1 ps    0          -0.3 ps   9.7%   47.8%
================== =========== =========== ========== ========= ====== =====

In shift, setup has more than 5.7 ns to spare in each run. The small hold
misses at the fast corner are left for the repair after the clock tree,
which runs with a 10 ps margin.

With the derates kept, the repair began from -13.1 ps on 77 endpoints, all on
the ``scan_en`` tree, which the flow times at 400 ps outside because it leaves
``scan_en`` free::

   0* | ... |  -13.105 | ... |     77 | u_request_queue.g_place\[2\].data\[71\]$_DFF_P_/SE
   final | ... |  2.655 | ... |      0 | u_forward_queue.g_place\[5\].data\[49\]$_DFF_P_/SE

The worst functional path (+92.1 ps) runs from ``s3_way_match`` through the
replacement update, a ``BUFx5`` with fanout 38 and an ``AND2`` with fanout
23, into one of the 256 sets' replacement bits. It has room, so no RTL change
is proposed.

Runs 04a and 04b took 301 s
and 280 s for placement with repair. Not run: clock tree, routing, and any
check of the hold figures after the tree.

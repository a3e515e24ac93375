Slice 08: first route and a sign-off run on it
==============================================

The tree of run 07 was routed with the stock global and detailed route
steps on M2 to M6 and filled with filler cells. The result went through the
rest of the flow unchanged (no ECO) and through one sign-off run.

Routing
-------

Global routing closed with no overflow, and its repair left only paths from
``scan_en``, which the flow times at 400 ps outside because it leaves the
enable free::

   M2              361566        104943           29.02%             0 /  0 /  0
   M3              508630        162441           31.94%             0 /  0 /  0
   Total          1995139        362004           18.14%             0 /  0 /  0
       final | ... |  -14.610 | ... |      8 | u_request_queue.g_place\[4\].u_gate.u_icg/SE

Detailed routing took 51 minutes on 8 threads and 15 GB, and ended clean::

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 208772 um.
   Total number of vias = 351361.

Extracted timing (``flow/common/timing_report.tcl`` with ``CHECK_EXTRACT``):

=========================== =========== ===========
figure                      SS          FF
=========================== =========== ===========
setup WNS func              +14.5 ps    +263.7 ps
hold WNS func               +2.0 ps     -10.8 ps
hold WNS shift              +29.7 ps    +8.5 ps
mean clock latency          235.7 ps    139.8 ps
skew                        48.0 ps     29.6 ps
port registers off mean     14.6 ps     7.5 ps
=========================== =========== ===========

The slice has 31,425 cells, 7.7% SLVT and 50.6% utilization.

Sign-off on this layout
-----------------------

``signoff run signoff/fvc_slice.toml -j 3 --out build/signoff/slice_interim``
was stopped after ``gatesim``, so mutants did not run. Lock, structure,
equivalence, LVS, DRC, placement, routing, grid, clocks, sdc, power and the
bench passed. Three checks failed::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/FF: 50 pins over; worst u_request_queue.g_place[8].data[15]$_DFF_P_/SE 0.3699 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.004882 ns (at least 0), scan_in[1] to u_pending.g_entry[5].verdict_q[25]$_DFF_P_/SI
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 0.42843 % (at most 0.4), 3 mV at macro_clock_buffer_0 (18.738, 84.51)

Causes and fixes
----------------

* **Input hold.** After the tree the flow writes its SDC with the port
  delays tied to the register that was then nearest the mean clock arrival.
  Routing moved the mean, so the flow repaired input hold against a stale
  reference. Global routing and the ECO now read ``flow/fvc_slice/tree.sdc``,
  which reads the flow's constraints afresh with the tree marked as built.
* **SE slew.** The scan enable tree met the 320 ps limit on global route
  estimates and reached 370 ps once routed. Global-route repair now keeps a
  25% slew margin (``SLEW_MARGIN``), and the ECO repairs slew as well.
* **Drop.** The drop map (15 um cells) read about 1 mV almost everywhere and
  3.0 mV at one spot, the twin clock buffer of the verdict SRAM, which stood
  in the row along the SRAM's edge. The twins now stand halfway between their
  leaf and the SRAM pin. Beside the leaf, the far twin of ``u_tag2`` gave its
  pin 81 ps of slew at SS, and halfway it gives 53.8 ps.

The ECO stage failed twice on this database. ``repair_timing`` after
``global_route -start_incremental`` stopped with RSZ-0074 (no global route
in the session). With a full global route first, the detailed router took
every net as new and met the old wires as obstacles, with 721,260 markers at
60%; without it, 454,109 at 50%. Both were stopped. The ECO now removes every
signal wire and routes the slice again when it changes anything.

Not run on this layout: mutants, and the ECO's routing.

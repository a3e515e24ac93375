Slice 09: routed slice and the whole sign-off run
=================================================

The fixes of run 08 went into one more pass from the tree on: constraints
read afresh after the tree, a 25% slew margin at global route, and the SRAM
clock twins halfway to their leaves. The tree step inserted 1,509 hold
buffers, global routing closed with no overflow, and detailed routing took
55 minutes on 8 threads (209,309 um of wire, 352,205 vias, no violations).

The ECO stage found 61 pins over their slew limit and 0.1 ps of hold slack
at FF on this database (the flow's constraints), added five cells and began
to route the slice again. That round would have ended after the
sign-off deadline and was stopped. ``final.odb`` and ``final.gds`` were then
made from ``routed.odb`` with the stock fill, final report and GDS targets,
and the views from them, outside ``make slice-final``.

Sign-off
--------

``signoff run signoff/fvc_slice.toml -j 8 --out build/signoff/slice_full``
ran every check in 17 minutes::

   FAIL  electrical   7 of 13 items passed, 92 s
           fail slew/func/SS: 61 pins over; worst u_request_queue.g_place[8].data[14]$_DFF_P_/SE 0.4114 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 92 s
   PASS  ir           2 of 2 items passed, 774 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL fvc_slice (not signed off): 26 passed; failed: electrical, record

=========================== ============ ============ ============
figure                      run 08       run 09       limit
=========================== ============ ============ ============
setup WNS func SS           +14.5 ps     +19.0 ps     0
hold WNS func FF            -4.9 ps      +5.3 ps      0
hold WNS shift FF           -4.9 ps      +5.3 ps      0
SE pins over 320 ps         50           61
worst SE slew (SS)          362.5 ps     411.4 ps     320 ps
static drop VDD             0.428%       0.299%       0.4%
mean clock latency SS       235.7 ps     236.0 ps
skew SS                     48.0 ps      47.3 ps
port registers off mean     14.6 ps      14.8 ps      30 ps
clock-pin slew (sign-off)                33.8 ps      60 ps
utilization                 50.6%        50.6%        53%
cells                       31,425       31,503
=========================== ============ ============ ============

Run 08's slack figures are sign-off's. TNS is 0 in both modes at every
corner. SLVT is 7.6% and power 36.5 mW at the bench's workload. DRC, LVS,
routing, grid, placement, clocks, mutants and the bench passed.

Open: scan enable slew
----------------------

The worst pins hang on ``net4097``, a ``BUFx5`` that drives 76 SE pins over
66 um of wire. The slew is nearly the same at every corner (411, 394 and
401 ps at SS, TT and FF), so the wire's resistance sets it, not the buffer.
Global route estimates put it under the limit even with the 25% margin, so
the margin made no difference. The fix is to cap the fanout of the scan
enable tree when it is first buffered, at placement, for example
``set_max_fanout 24`` on ``scan_en`` in the flow's constraints, and to run
the flow again from placement. That takes about 75 minutes and was not
started.

The ``record`` check asks for a row in ``runs/signoff.csv`` from a run with
``--record``, which this run did not make.

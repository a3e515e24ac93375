Slice 10: scan-enable slew and the ECO that lost the router's patches
=====================================================================

Run 09 failed one sign-off check, electrical: 61 SE pins over the 320 ps slew
limit, worst 411.4 ps at SS, all on one net::

   u_request_queue.g_place[8].data[14]$_DFF_P_/SE    0.320000    0.411361   -0.091361 (VIOLATED)

Diagnosis
---------

The net ``net4097`` is driven by ``place4098`` (``BUFx5_ASAP7_75t_SL``) and
reaches 76 loads, 70.6 to 89.8 fF at SS. On the placed database the same
buffer drove 41 loads (168.5 ps at the SE pins on placement's estimate), one
of them the buffer ``place4095`` that fed the other 35. That buffer was gone
by the final database, and the BUFx5 had been swapped from LVT to SLVT. Both
are setup moves: the flow reads the functional constraints with ``scan_en``
free and an input delay of 400 ps, so its tree to the 7,025 SE pins had
433 ps at 833 ps, and ``repair_timing`` took buffers out of it (the tree step
logged ``RSZ-0059 Removed 2 buffers`` and global routing ``Removed 5
buffers``, each after the stage's slew repair). No sign-off mode times
``scan_en`` itself: func holds it at 0 and shift at 1.

Two fixes were tried:

- ``set_max_fanout 32`` in the flow's rules. ``repair_design`` at placement
  then chained the scan-enable tree 28 buffers deep: 3,584 ps from the port to
  ``u_plru.g_set[135].bits[2]`` at SS, and the tree step began to repair 7,062
  setup misses at -2,874 ps. The run was stopped and the cap left out
  (``flow/common/flow_rules.sdc`` says why).
- ``set_false_path -setup -from [get_ports scan_en]`` in
  ``flow/common/flow_rules.sdc``, read after the constraints at placement, in
  the tree step (``pre_cts.tcl``, ``post_cts.tcl``), at global route
  (``tree.sdc``) and in the ECO. Hold from ``scan_en`` stays timed.

The slice flow then ran from placement (commit 042fa8c): placement 244 s,
tree 68 s, global and detailed routing 3,069 s on 8 threads, 0 router
markers. The ECO stage read::

   [INFO FLW-0950] eco before: slow setup WNS 14.1 TNS 0.0, fast hold WNS 1.4 TNS 0.0, slow hold WNS 23.0 TNS 0.0
   [INFO FLW-0954] eco: 0 pins over their slew limit
   [INFO FLW-0951] eco: nothing to mend

The view's ``scan_en`` pin now has a setup of 1,848 ps at SS, the unhurried
tree, inside the 10 ns shift cycle.

The lost patches
----------------

The first sign-off run on that layout failed lvs, routing and drc::

   fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS: on M2 at 70.674 74.403 um, ...
   fail rules/Min_Area/M2: 15061 in .../routing/violations.txt
   fail rule/V1.M2.EN.2: 9267 of 'enclosure of V1 by M2 on one side : 5nm'
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO script extracted parasitics to judge the slack and then wrote the
database it had read, so the router's patches were gone from ``eco.odb``
and everything after it. With nothing to mend, ``eco.tcl`` now copies the
routed database as it was read; a mending run writes its database before the
last extraction (the top's ECO too). ``make flow-slice`` then redid the ECO,
final and views stages (commit ed5426f); the views came out byte for byte as
before, so the top's stages kept their stamps.

Sign-off
--------

``signoff run signoff/fvc_slice.toml -j 6 --record`` on that layout passed
26 checks. Electrical failed on one item only, the pending row of the old
slew miss (``nothing fails under the pending row ... remove the row``). With
the row removed (commit b1fa9c5), the whole run was repeated, 18
minutes on 6 cores::

   SIGNOFF PASS fvc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are recorded in ``runs/signoff.csv``.

=========================== ============ ============ ============
figure                      run 09       run 10       limit
=========================== ============ ============ ============
setup WNS func SS           +19.0 ps     +14.1 ps     0
setup WNS func TT           +205.4 ps    +214.8 ps    0
hold WNS func FF            +5.3 ps      +1.4 ps      0
hold WNS func SS            +26.8 ps     +23.0 ps     0
setup WNS shift SS          +5,740 ps    +5,761.9 ps  0
SE pins over 320 ps         61           0
worst slew (SS)             411.4 ps     306.4 ps     320 ps
port registers off mean, SS 14.8 ps      12.9 ps      41.7 ps
clock-pin slew (TT)         33.8 ps      40.8 ps      60 ps
static drop VDD / VSS       0.299%       0.267%       0.4%
cell area (sign-off)        5,005.1 um2  4,975.9 um2
wire length                 209,309 um   207,360 um
power at the workload       36.5 mW      36.5 mW
=========================== ============ ============ ============

Hold at FF is +1.4 ps, under the 4 to 6 ps by which flat timing can read a
block's hold worse than the block alone; the ECO mends only misses, so it
left it.

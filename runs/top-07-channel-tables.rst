Top 07: counter tables in the channel, and the top routed
=========================================================

Run 06 ended global routing with 2,835 overflows, all at the west counter
table: the two 128x64 register files stood 33.6 um tall in the 40 um arm,
and the arm's east-west traffic (600 to 850 nets there) had only M6 over
them and two 3.2 um gaps beside them.

Floorplan
---------

Each table now stands upright in the vertical channel (12 um between the
slices), one in each half, with one end on the arm and its pins (all on the
west edge, M4) facing a 3.4 um gap to the west slice's wall
(``flow/fvc_top/floorplan.tcl``). The gap gets a placement blockage and
its 251 row pieces are cut away, so that no cell, tap or end cap stands
there: with the blockage alone, the end caps that ``tapcell`` put in the
1.4 um row pieces left by the halos failed detailed placement's check::

   [WARNING DPL-0004] Placed in rows check failed (502).
    PHY_EDGE_ROW_365_2_Left_504
   [ERROR DPL-0033] detailed placement checks failed.

``scripts/check_floorplan.py`` now holds the tables to this place (orientation,
channel, pin side, gap, end on the arm, blocked gap), and traces only the
top's own chains 16 to 20. It fails a table turned round and one moved 2 um
south (``make slice-check-bad``).

First global route (old slice views, commit 042fa8c before the fixes below)::

   M2              472274        138354           29.30%             0 /  0 /  0
   M4              480851        173628           36.11%             0 /  0 /  0
   M6              363750         85700           23.56%             0 /  0 /  0
   Total          2818281        611546           21.70%             0 /  0 /  0

Repair at global route
----------------------

With the overflow gone, repair at global route was switched on. The bus bits
are held back from global routing (they get straight M7 guides after it), so
its estimate reads them as wires of no length, and hold repair chased up to
80 ps at the bus registers (``u_nbr_bus.first_data_q[276]``, -80.1 ps at SS),
1,801 buffers in before the run was stopped. On placement's estimate the
same registers met hold. Global routing at the top does not repair again;
the tree step repairs on placement's estimate and the ECO on the routed
parasitics.

Setup repair and bare wires
---------------------------

After the tree, ``scan_in[14]`` reached ``u_slice3`` through one BUFx16f and
about 300 um of wire (548 ps of slew, 181.7 ps on the wire): setup repair had
taken buffers out, as it had in the slice's scan-enable tree. The top sets
``SKIP_BUFFER_REMOVAL = 1``.

Scan inputs in func
-------------------

The east slices' chains start at scan ports on the west edge. In func, with
the 415 ps budget counted from the registers' mean, their setup paths read
-7.5 ps (old views) and -12.9 to -16.1 ps (the slice of run 10, whose scan
inputs moved with its new placement). With ``scan_en`` held low these paths
end at scan multiplexers that select the functional input, so the top's func
constraints now leave their setup out (hold stays timed), and the bench
drives all 21 scan inputs with new random values every cycle while it asserts
``scan_en`` low, in every run on the RTL and on the netlists
(``tb/fvc_tb.sv``).

Port registers
--------------

On the tree of the slice of run 10, port registers lay up to 44.3 ps from
the clock's mean at SS (``u_insp_arbiter.insp_handle[9]`` 340.6 ps against a
mean of 384.9 ps), behind the inspection outputs' clock gate. The hand-made
delay ahead of the lookup key gate is replaced by a rule in
``flow/fvc_top/post_cts.tcl``: each clock gate whose port registers arrive on
average more than 20 ps before the mean at SS gets BUFx2 cells ahead of its
clock pin, about 15 ps each. In the run below it gave the inspection outputs'
gate one BUFx2 (26.9 ps early on placement's estimate).

Global route (commit ed5426f, slice views of run 10)
----------------------------------------------------

::

   M2              472202        137630           29.15%             0 /  0 /  0
   M4              480341        171129           35.63%             0 /  0 /  0
   M6              363240         88796           24.45%             0 /  0 /  0
   M7              390931          4879            1.25%             0 /  0 /  0
   Total          2805225        608499           21.69%             0 /  0 /  0

Timing in the sign-off constraints on placement's wire estimate
(``make top-timing TOP_TIMING_STAGE=grt``):

=============================== ================= =================
figure                          func              shift
=============================== ================= =================
setup WNS / TNS, SS             +29.7 / 0 ps      +551.7 / 0 ps
hold WNS, FF                    +8.0 ps           +10.0 ps
clk port registers off mean, SS 26.1 ps           27.7 ps
clk port registers off mean, FF 18.2 ps           16.4 ps
=============================== ================= =================

The tree step inserted 2,251 hold buffers; 31,489 cells stood after it,
and global routing laid 406,680 um.

First detailed route
--------------------

Detailed routing on 8 threads took 27 minutes for its first pass (10,665
markers), and stalled at 35 markers from the fourth pass on, all at the die
edges::

   Viol/Layer          M6     V6     M7
   CutSpcTbl            0     12      0
   Metal Spacing       12      0      3
   Short                8      0      0

   violation type: Short  srcs: net:nbr_in_data[13] inst:u_slice0  bbox = (8.9490, 2.2630) - (9.0670, 2.2720) on Layer M6

Ten bus pins (bits 13, 139, 265 and 391 of the data and bit 5 of the side
band, in and out) lay on the M7 track next to a 0.544 um supply strap,
48 nm from its edge. The layer's spacing table asks 72 nm beside a wire
wider than 33 nm, so their column was illegal and the router tried M6,
which the slices and the die margins block. ``pins.tcl`` counted the plain
32 nm spacing; it now takes the table's value for the strap's width, and
``check_floorplan.py`` holds bus pins 0.36 um from a strap's centre (it fails
the old layout on exactly these ten pins). The run was stopped and the top
placed and routed again (commit 45479b9).

Second global route (commit 45479b9)::

   Total          2805195        606440           21.62%             0 /  0 /  0

=============================== ================= =================
figure                          func              shift
=============================== ================= =================
setup WNS / TNS, SS             +25.5 / 0 ps      +571.2 / 0 ps
hold WNS, FF                    +9.4 ps           +10.0 ps
clk port registers off mean, SS 26.9 ps           28.5 ps
clk port registers off mean, FF 19.4 ps           17.7 ps
=============================== ================= =================

Second detailed route and the ECO
---------------------------------

Detailed routing took 52 minutes on 8 threads and ended with no markers
(11,086 after the first pass, 1,510 after the second, 0 after the ninth;
345,017 vias). The ECO stage read the routed parasitics in the flow's
constraints::

   [INFO FLW-0950] eco before: setup slow WNS 10.2 TNS 0.0, hold fast WNS -19.3 TNS -2149.4, hold slow WNS -21.6
   [INFO FLW-0954] eco: 5 pins over their slew limit
   [INFO FLW-0952] eco: 659 cells added

The hold misses are at the bus input registers (``u_nbr_bus.first_data_q``,
653 endpoints). The tree step met their hold on placement's estimate of
the 134 um from the die edge, but the routed bus runs straight on M7, whose
resistance is low, so the data comes earlier. The ECO added 651 hold
buffers and 8 buffers for slew and routes the whole top again. Its global
route stopped on 103 overflows (``GRT-0116``); allowed to end congested, it
went on to a detailed route whose first pass left 147,917 markers (against
11,086 for the stage's own route), mostly M6 and M7 end-of-line keep-outs and
shorts, and the run was stopped after 40 minutes, unexplained. The top was
finished from the routed database without the ECO (``make top-final
TOP_FINAL_FROM=routed``).

Sign-off
--------

``signoff run signoff/fvc_top.toml -j 6 --record`` on that layout took 35
minutes (drc alone 2,109 s)::

   SIGNOFF FAIL fvc_top (not signed off): 23 passed; failed: crossings, routing, ir, slack, clocks, electrical

   fail hold/func/FF: -0.019795 ns (at least 0), nbr_in_data[286] to u_nbr_bus.first_data_q[286]$_DFF_P_/D; 329 of 14314 endpoints miss
   fail slew/func/SS: 5 pins over; worst place7702/A 0.358 ns (at most 0.32)
   fail drop/VDD: 2.1097 % (at most 2), 14.8 mV at u_counters.gen_table[1].u_store.u_macro (156.12, 191.112)
   fail slew/func/TT: 67.42 ps (at most 60), u_nbr_bus.out_data[287]$_DFF_P_/CLK; 23 of 6606 pins over
   fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to u_slice3.scan_in[3] (clk)
   fail pending/*: nothing fails under the pending row fvc_top:routing: remove the row

Routing, DRC (0 markers beyond a stock block's), LVS, the bench, gate-level
simulation, equivalence, coverage and mutants pass. The scan inputs are
asynchronous to the crossings check once their func setup paths are false;
they are now listed in ``signoff/fvc_top.crossings.toml``, and the routing
row is gone from ``signoff/pending``. With both changes (commit 5cecb43),
``--only crossings,routing`` on the same layout passes 9 of 9 and 6 of 6.
The other four misses stand in ``signoff/pending``.

=============================== ============================ ==========
figure                          sign-off                     limit
=============================== ============================ ==========
setup WNS func SS / TT / FF     +10.2 / +137.8 / +195.3 ps   0
hold WNS func FF                -19.8 ps                     0
setup WNS shift SS              +571.5 ps                    0
port registers off mean, SS     25.0 ps                      41.7 ps
clock-pin slew, TT              67.4 ps                      60 ps
static drop VDD / VSS           2.110% / 1.998%              2.0%
power at the workload           192.2 mW                     
placed cells                    31,558                       
wire                            506,521 um                   
=============================== ============================ ==========

The project's checks on this layout: ``make scan-flush`` passes (21 chains,
34,706 flops), ``scripts/ir_sum`` passes (VDD 2.971% and VSS 2.830% at 1.25
times the workload's power, limit 3%), the four-state check of the final
netlists passes, SLVT is 5.9% of the top's cells. ``scripts/flat_timing
final`` fails: func SS setup -42.8 ps from
``u_slice2/u_forward_queue.out_valid`` to ``u_fwd_arbiter.fwd_handle[10]``,
which the slice's view reads as met, the bus hold above, and hold inside the
slices -0.5 to -0.7 ps at FF, where the slice alone reads +1.4 ps.

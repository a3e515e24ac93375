Top 09: the whole top from a clean build, setup repaired at global route
========================================================================

The machine was replaced and the build folder lost, so both levels were
built again from the committed files: the slice as run slice-11, then the
top on its views, with the fixes that top-08 called for (commit cc447fb and
later).

Floorplan: the channel mouths
-----------------------------

The placement blockages over the channel mouths (top-08) stopped the first
try at detailed placement::

   [WARNING DPL-0004] Placed in rows check failed (17).
    PHY_EDGE_ROW_491_2_Left_870
    ...
    TAP_TAPCELL_ROW_633_2699
   [ERROR DPL-0033] detailed placement checks failed.

The arm's rows there end at the table's halo, so ``tapcell`` had put their
end caps and taps under the blockages. ``flow/fvc_top/floorplan.tcl`` now
cuts the rows under each mouth as it does under the tables' pin gaps
(262 rows cut, 251 before), and ``check_floorplan.py top`` passes on the
placed top (commit b3c4d63).

Setup at global route
---------------------

The first global route ended with no overflow, but its own estimate read
setup far short::

   grt slack slow: setup WNS -89.5 TNS -5901.4, hold WNS -10.6 TNS -229.5

   u_insp_arbiter.t5_handle_q[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1246.24 1335.72  -89.48 (VIOLATED)

On placement's estimate the same path read +34.3 ps: from the inspection
arbiter's fifo read pointer ``gen_fifo[0].u_fifo.read_ptr_q[0]`` through a
compare and a select that buffers fan out to 36 and 49 loads (``place6132``,
``place6130``, 126 ps for the second at SS). The tree step repairs on
placement's estimate and so saw nothing to do. On top-08 the global route
had read setup within 1.1 ps of the routed extraction (-18.6 against
-19.7 ps), so the detailed route that had started was stopped.

``flow/fvc_top/global_route.tcl`` now repairs setup on the global route's
parasitics with 10 ps in hand, then legalizes and routes the changed nets
incrementally before the bus guides go in. Hold is left to the tree step and
the ECO, since the bus bits, held back from global routing, read as wires of
no length here. The repair (commit ef9e8df)::

   [INFO RSZ-0094] Found 102 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 1 buffers.
   [INFO RSZ-0051] Resized 38 instances: 13 up, 0 up match, 0 down, 25 VT
   [INFO RSZ-0049] Cloned 1 instances.
   grt slack slow: setup WNS 13.6 TNS 0.0, hold WNS -10.6 TNS -229.5
   grt slack fast: setup WNS 176.0 TNS 0.0, hold WNS -18.4 TNS -2645.1

The hold figures are the bus registers' (``u_nbr_bus.first_data_q``), read
with bus wires of no length. The tree step had inserted 3,424 hold buffers
(1,547 endpoints).

First layout: detailed route and ECO
------------------------------------

Detailed routing took 75.5 minutes on 8 threads (18.6 GB at its peak):
11,605 markers after the first pass, 1,742, 1,068, 18, 4, 4, then 0. The
ECO stage first stopped in ``bus_patch.tcl``::

   [ERROR FLW-0983] bus_patch: nbr_out_data[281] leaves M7 over a slice and has no M6-M7 via in the arm

Bit 281 lies over the channel between the slices (x 151.5 um), where the
router may jog on the channel's own layers; the script had judged "over a
slice" by y alone. It now leaves bits over the channel as routed (commit
below), and patched no bit on this layout. The swaps::

   [INFO FLW-0950] eco before: setup slow WNS 4.2 TNS 0.0, hold fast WNS -8.4 TNS -43.2, hold slow WNS 16.3, 49 slew misses
   [INFO FLW-0950] eco round 1 (58 swaps): setup slow WNS 8.2 TNS 0.0, hold fast WNS -8.4 TNS -48.4, hold slow WNS 17.6, 40 slew misses
   [INFO FLW-0950] eco round 3 (0 swaps): setup slow WNS 8.2 TNS 0.0, hold fast WNS -8.4 TNS -48.4, hold slow WNS 17.6, 39 slew misses

Neither the hold misses nor most slew misses yield to swaps:

* The hold misses are at seven port registers of the inspection inputs
  (``u_dispatch.ins_signature[13,14,17,18,23,29]``, ``ins_verdict[9]``) by
  the east die edge. Their clock leaf (``clknet_3_4_0_u_dispatch.inst_clk``)
  runs from a buffer 31 um west of them, on 36 um of M2 and 49 um of M3:
  global routing keeps the tree's inner nets on M5 and up, but takes leaves
  as signal nets. The last wire took 26.9 ps and left an 81.3 ps clock edge
  at FF, whose hold time (14.8 ps) the data paths, already four R hold
  buffers long, do not cover.
* The slew misses are nets that placement's average wire RC under-reads:
  ``net6992`` (a BUFx3 with loads 130 um apart) at 450.4 ps and ``net6119``
  (a BUFx10 to 82 loads) at 361.7 ps at SS, where ``detail_place.tcl`` had
  met the limit on placement's estimate.

First layout: sign-off
----------------------

``signoff run signoff/fvc_top.toml -j 6 --record`` on this layout, with the
misses above in ``signoff/pending``:

::

   SIGNOFF OPEN fvc_top (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

   fail hold/func/FF: -0.010145 ns (at least 0), inst_signature[14] to u_dispatch.ins_signature[14]$_DFF_P_/D; 9 of 14314 endpoints miss, by 0.06109 ns in all
   fail slew/func/TT: 83.199 ps (at most 60), u_dispatch.ins_signature[29]$_DFF_P_/CLK; 7 of 6606 pins over
   fail slew/func/SS: 31 pins over; worst _28041_/A1 0.4504 ns (at most 0.32), u_fwd_arbiter.gen_fifo[2].u_fifo.gen_entry[0].data_q[39]$_DFF_P_/D 0.4502 ns (at most 0.32)

The run took 58 minutes on 6 cores beside the second layout's route (drc
alone 3,408 s). A first run of the timing, clock, electrical and drop checks
alone (``--only slack,clocks,electrical,ir``, its own ``--out``) had found
that the drop row in ``signoff/pending`` had nothing left under it: the
channel-mouth blockages took the drop from 2.138% to 1.945%, and the row
was removed before the whole run.

=============================== ============================ ==========
figure                          sign-off                     limit
=============================== ============================ ==========
setup WNS func SS / TT / FF     +18.5 / +122.7 / +175.2 ps   0
hold WNS func FF / TT / SS      -10.1 / +2.2 / +17.6 ps      0
setup WNS shift SS              +567.9 ps                    0
port registers off mean, SS     21.1 ps                      41.7 ps
clock-pin slew, TT              83.2 ps (7 pins)             60 ps
signal slew, SS                 450.4 ps (31 pins)           320 ps
static drop VDD / VSS           1.945% / 1.841%              2.0%
power at the workload           192.9 mW
cells (final, no fill)          32,519
wire                            512,639 um
=============================== ============================ ==========

DRC, LVS, routing (0 opens, 0 shorts), the bench, gate-level simulation,
equivalence, coverage (98.7% of lines, 98.3% of branches) and mutants (29
of 30, 20 of 20 control) pass.

The project's checks on this layout (``make checks``): the four-state check
passes on the RTL and on the final netlists; SLVT is 7.4% of the slice's
cells and 5.9% of the top's; the slice's utilization is 50.47%; the bump
map passes; ``scripts/ir_sum`` passes with VDD at 2.766% and VSS at 2.633%
at 1.25 times the workload's power (limit 3%). ``scripts/flat_timing final``
fails:

=========== ============ ============ ===========================================
mode/corner setup (ps)   hold (ps)    worst hold path
=========== ============ ============ ===========================================
func SS     +14.3        -14.2        nbr_in_data[383] to u_nbr_bus.first_data_q
func FF     +194.3       -32.5        inst_signature[14] to u_dispatch.ins_signature
shift SS    +570.5       -7.5         nbr_in_data[383] to u_nbr_bus.first_data_q
shift FF    +706.4       -13.6        u_slice3/u_tag1.bist_fail to bist_fail_q[19]
=========== ============ ============ ===========================================

Hold inside the slices is met in flat timing (+4.5 ps at FF, against
-0.5 to -0.7 ps on top-07): the slice's 6 ps margin of run slice-11 covers
the difference. At the bus inputs flat timing reads hold 32 ps worse than
the top alone at SS; the cause was not found in this session. The path from
the slice's ``bist_fail`` output is one that the slice's view reads as met.

``make scan-flush`` passes on the final netlists: 21 chains, 34,706 flops,
3,578 shift cycles with ``scan_en`` high. ``make checks-bad`` on this build
saw each project check refuse its bad input (four-state, SLVT share,
utilization, bump map, IR sum, flat timing, and the scan flush's damaged
chains). ``make top-timing TOP_TIMING_STAGE=final`` found no path from
``lkp_key`` to ``lkp_ready`` (design review R8).

Second layout
-------------

The flow of commit c80d9f9 answers the first layout's misses:

* ``flow/fvc_top/post_cts.tcl`` moves each clock leaf buffer whose sinks
  lie more than 20 um away to the median of its sinks, before the tree's
  repair, so that the long wire is the inner net's on M5 and M6. It moved 30
  buffers, the leaf of the seven port registers 45.2 um east.
* ``flow/fvc_top/global_route.tcl`` repairs slew and capacitance
  (``repair_design``) and hold (5 ps in hand, the bus inputs excluded by a
  false path during the repair) on the global route's parasitics as well as
  setup::

     [INFO RSZ-0034] Found 71 slew violations.
     [INFO RSZ-0038] Inserted 38 buffers in 31 nets.
     [INFO RSZ-0094] Found 54 endpoints with setup violations.
     [INFO RSZ-0046] Found 102 endpoints with hold violations.
     [INFO RSZ-0032] Inserted 106 hold buffers.
     [INFO FLW-0934] grt: 0 pins over their slew limit after repair
     grt slack slow: setup WNS 14.7 TNS 0.0, hold WNS -25.6 TNS -2099.6
     grt slack fast: setup WNS 186.4 TNS 0.0, hold WNS -31.2 TNS -8585.6

  The hold figures are again the bus registers' with bus wires of no length,
  13 ps worse than on the first layout (``u_nbr_bus.first_data_q[472]``,
  -31.2 ps against -18.4 ps).

Detailed routing took 86.7 minutes on 8 threads, beside the first
layout's sign-off (18.8 GB at its peak): 11,735 markers after the first
pass, 1,728, 849, 16, 3, 3, 4, then 0. No bus bit needed patching. The
swaps::

   [INFO FLW-0950] eco before: setup slow WNS -7.9 TNS -19.1, hold fast WNS -3.3 TNS -20.2, hold slow WNS 12.2, 0 slew misses
   [INFO FLW-0950] eco round 1 (134 swaps): setup slow WNS 6.0 TNS 0.0, hold fast WNS -0.5 TNS -1.3, hold slow WNS 16.8, 0 slew misses
   [INFO FLW-0952] eco: 134 cells take another threshold voltage (134 swaps), no cell added or moved

The hold left by the script's own timing was at three bus registers
(``u_nbr_bus.first_data_q[225]``, -0.5 ps).

Second layout: sign-off
-----------------------

A first run of the timing, clock and electrical checks alone (its own
``--out``) passed slack and electrical outright (the pending rows for them
had nothing left under them), and found one clock pin over the limit::

   fail slew/func/TT: 76.659 ps (at most 60), u_nbr_bus.first_data_q[0]$_DFF_P_/CLK; 1 of 6606 pins over

The tree hung that bus register, at the west die edge (x 2.3 um), on the
leaf ``clknet_leaf_178_clk_regs``, whose other five sinks lie 60 to 84 um
east; the leaf buffer stands 67 um from it (moved 8.3 um toward the five by
``post_cts.tcl``). The hold and slew rows were removed from
``signoff/pending`` and this pin listed there, and the whole run made:

``signoff run signoff/fvc_top.toml -j 8 --record``, 40 minutes (drc alone
2,343 s)::

   SIGNOFF FAIL fvc_top (not signed off): 26 passed; failed: routing, drc; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

   fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: context_data[49] and net7788 at 248.571 148.095 um
   fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (248.57, 148.09) in fvc_top; stock blocks have none
   fail slew/func/TT: 76.659 ps (at most 60), u_nbr_bus.first_data_q[0]$_DFF_P_/CLK; 1 of 6606 pins over [open: ...]

The router ended with no marker of its own; the sign-off's routing check
and the deck both find one M3 corner-to-corner spacing (20 nm) between two
signal wires. No fix was tried in this session; the marker now stands in
``signoff/pending`` with the clock pin.

=============================== ============================ ============================ ==========
figure                          first layout                 second layout                limit
=============================== ============================ ============================ ==========
setup WNS func SS / TT / FF     +18.5 / +122.7 / +175.2 ps   +2.8 / +136.1 / +197.8 ps    0
hold WNS func FF / TT / SS      -10.1 / +2.2 / +17.6 ps      +1.5 / +10.0 / +16.9 ps      0
setup WNS shift SS              +567.9 ps                    +567.7 ps                    0
port registers off mean, SS     21.1 ps                      28.5 ps                      41.7 ps
clock-pin slew, TT              83.2 ps (7 pins)             76.7 ps (1 pin)              60 ps
signal slew, SS                 450.4 ps (31 pins)           302.2 ps (0 pins)            320 ps
static drop VDD / VSS           1.945% / 1.841%              1.945% / 1.841%              2.0%
DRC and routing markers         0                            1                            0
power at the workload           192.9 mW                     192.9 mW
cells (final, no fill)          32,519                       32,695
wire                            512,639 um                   512,720 um
=============================== ============================ ============================ ==========

Mutants (29 of 30, 20 of 20 control; the survivor is bit 26 of the top's
``bist_fail_q`` reset value), coverage, the bench, gate-level simulation,
equivalence, LVS, IR drop and the rest pass.

``make checks`` on the second layout: the four-state check passes on the
RTL and the final netlists, SLVT is 7.4% of the slice's cells and 5.8% of
the top's, the slice is at 50.47%, the bump map passes, ``scripts/ir_sum``
gives VDD 2.766% and VSS 2.633% at 1.25 times the workload's power, and
``make scan-flush`` passes (21 chains, 34,706 flops). ``scripts/flat_timing
final`` fails:

=========== ============ ============ ===========================================
mode/corner setup (ps)   hold (ps)    worst hold path
=========== ============ ============ ===========================================
func SS     +14.3        -18.4        nbr_in_data[243] to u_nbr_bus.first_data_q
func FF     +193.5       -24.5        u_slice0/u_tag0.bist_fail to bist_fail_q[0]
shift SS    +570.4       -9.1         nbr_in_data[243] to u_nbr_bus.first_data_q
shift FF    +706.3       -24.5        u_slice0/u_tag0.bist_fail to bist_fail_q[0]
=========== ============ ============ ===========================================

The u_dispatch miss of the first layout is gone in flat timing too. Hold
inside the slices stays at +4.5 ps at FF. The bus inputs read 35 ps worse
flat than in the top's sign-off (+16.9 ps at SS), and the slices' BIST fail
outputs miss hold at the top's ``bist_fail_q`` registers, a path that the
slice's view reads as met; neither was traced further in this session.

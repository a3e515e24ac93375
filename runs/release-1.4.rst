Release 1.4 (run rel-1.4): one clean ``make signoff`` at commit 66de3a2
=========================================================================

Release 1.4 takes trial top-21's change (runs/top-21-output-pin-buffers.rst,
design review K19): both modes' top constraints give every output a 200 ps
transition limit at its load, the top's flow puts a ``BUFx2`` of each output's
own next to its pin where its buffer stands more than 20 um away, keeps the
buffer by the register on the wire (a ``BUFx12f`` past 40 um), makes each bus
output's buffer a ``BUFx6f``, and holds the bus inputs with 58 ps of hold
margin at the tree. Release 1.3's layout had 63 of its 843 outputs over 200 ps
at SS and two over 320 ps (``scan_out[3]`` 436.7 ps). It was built once from a
fresh clone of commit 66de3a2 with an empty ``build/`` (a link to a new
folder), on the 15-core machine, by::

   make signoff                       # started 17:39:01, ended 20:32:12, exit 0
   signoff run signoff/fvc_slice.toml --release -j 4 --out build/signoff_release/fvc_slice
   signoff run signoff/fvc_top.toml --release -j 4 --out build/signoff_release/fvc_top
   make handoff; make handoff-check; make mbist-netlist
   make handoff-check HANDOFF_CHECK_CORNER=fast
   make checks-bad

``make signoff`` took 10,391 s (2 h 53 min) of wall time. ``make ci`` in a
second fresh clone ran beside the slice flow, the slice's ``--release`` run
beside the top's flow, and the top's ``--release`` run and the hand-off beside
the top's sign-off and ``make checks``:

============================== ========== ==========================================
step                           wall time  result
============================== ========== ==========================================
slice flow, synthesis to views 55 min     route 41 min (8 threads)
top flow, synthesis to GDS     77 min     route 58 min (8 threads); the slice's
                                          sign-off ran beside it
top sign-off                   28 min     SIGNOFF PASS fvc_top, 30 passed
``make checks``                13 min     every check passed
============================== ========== ==========================================

Verdicts, from the logs::

   SIGNOFF PASS fvc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fvc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS four_state_rtl, four_state_netlist, slvt_slice, slvt_top, slice_utilization,
        bump_map, ir_sum, ir_map_slice_vdd, ir_map_slice_vss, ir_map_top_vdd,
        ir_map_top_vss, flat_timing, scan_flush
   MAKE_SIGNOFF_RC=0 WALL_S=10391

The ``--release`` runs (27 and 55 minutes at 4 threads, the slice's beside the
top's flow, the top's beside its sign-off, the checks, the hand-off and
``make checks-bad``) gave the same verdicts::

   SIGNOFF PASS fvc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fvc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check passed on release 1.3's figures in ``runs/signoff.csv``. The
top's changed figures were then recorded by ``signoff run signoff/fvc_top.toml
--record --only placement,routing,power,slack`` on the same build (5.5 minutes;
5 figures changed: cell area, hold and setup slack, power and wire length).

The slice is release 1.3's: its final netlist is the same byte for byte, and
its sign-off gave the same figures (setup +8.4 ps at SS, hold +6.7 ps at FF,
52.69% utilization, 36.57 mW). The top's final netlist is trial top-21's byte
for byte, and its flow logged the same figures at every step (99 output
buffers put by their pins, 91 wire drivers made ``BUFx12f``, 141 threshold
voltage swaps in the ECO, no router marker). Against rel-1.3 (figures of the
sign-off reports):

================================ ================== ==================
figure                           rel-1.3            rel-1.4
================================ ================== ==================
setup func SS, TT, FF            +17.9, +122.1,     +13.2, +124.3,
                                 +182.0 ps          +177.7 ps
hold func FF, TT, SS             +7.0, +17.2,       +8.5, +17.4,
                                 +29.2 ps           +27.6 ps
setup shift SS, TT, FF           +288.2, +1,750.7,  +335.7, +1,715.4,
                                 +2,444.1 ps        +2,380.0 ps
worst slew at SS (limit 320)     291.4 ps           311.5 ps
                                 (``_30624_/A``)    (``u_dispatch.gen_slice[1].u_req_gate.u_icg/ENA``)
worst output edge, SS            436.7 ps           170.4 ps
(limit 200 from release 1.4)     (``scan_out[3]``)  (``nbr_out_data[279]``)
outputs over 200 ps at SS        63 of 843          0 of 843
port registers from the mean     31.3 ps            21.9 ps
clock-pin slew at TT             29.4 ps            27.9 ps
placed cells                     34,090             34,513
power (workload, TT)             194.0 mW           194.5 mW
IR VDD, VSS (workload)           1.603%, 1.856%     1.604%, 1.856%
SLVT share                       5.5%               5.4%
================================ ================== ==================

Setup and hold are the worst of the register and output paths, as the
sign-off's recorded figures give them. The worst output edge is not a figure of
the sign-off report, whose electrical items name the worst pin at each corner:
it was read by an OpenSTA session of our own on the sign-off's database, SS
parasitics and each mode's constraints, which found no output over 200 ps in
either mode. At TT and FF the sign-off names ``nbr_out_data[279]`` as the worst
pin (154.3 and 145.9 ps against 200). Hold at FF is worst at the bus input
``nbr_in_data[461]`` into ``u_nbr_bus.first_data_q[461]`` (+8.5 ps), whose
register is also the port register furthest from the clock's mean (21.9 ps,
limit 41.7).

The flat timing of ``make checks`` (``scripts/flat_timing final``, one SPEF with
the nets across the slice edges joined)::

   flat_timing: func SS: worst setup 10.8 ps, worst hold 27.6 ps, total negative setup and hold 0.0 ps and 0.0 ps
   flat_timing: func SS: ends in top: setup 13.8 at u_fwd_arbiter.fwd_handle[2]$_DFFE_PP_/D hold 27.6 at u_insp_arbiter.insp_context[56]$_DFF_P_/SI ps
   flat_timing: func SS: slew over the limit at 0 pins, worst u_dispatch.gen_slice[1].u_req_gate.u_icg/ENA 311.50 against 320.00
   flat_timing: func FF: worst setup 174.0 ps, worst hold 6.7 ps, total negative setup and hold 0.0 ps and 0.0 ps
   flat_timing: func FF: ends in top: setup 174.0 at scan_out[4] hold 8.4 at u_nbr_bus.first_data_q[461]$_DFF_P_/D ps
   flat_timing: func FF: slew over the limit at 0 pins, worst u_slice0/_48571_/A 296.92 against 320.00
   flat_timing: shift SS: worst setup 215.7 ps, worst hold 27.6 ps, total negative setup and hold 0.0 ps and 0.0 ps
   flat_timing: shift FF: worst setup 2306.1 ps, worst hold 6.7 ps, total negative setup and hold 0.0 ps and 0.0 ps
   flat_timing: func SS: insertion clk top registers 6513 early 360.5 late 484.5 mean 420.3 skew 124.1
   flat_timing: func SS: insertion clk all registers 34625 early 323.3 late 484.5 mean 392.6 skew 161.3
   flat_timing: func SS: insertion hclk all registers 93 early 86.9 late 104.2 mean 95.1 skew 17.3
   flat_timing: func FF: insertion clk top registers 6513 early 222.9 late 298.7 mean 258.7 skew 75.8
   flat_timing: func FF: insertion clk all registers 34625 early 197.4 late 298.7 mean 241.8 skew 101.3
   flat_timing: func FF: insertion hclk all registers 93 early 52.6 late 64.2 mean 58.1 skew 11.6
   flat_timing: PASS

Each of the four slices holds +6.7 ps at FF inside, as the slice alone does,
and no pin, the outputs included, is over its slew or capacitance limit at
either corner. These are trial top-21's flat figures to the tenth of a
picosecond.

IR, from ``scripts/ir_sum`` and ``scripts/ir_map``::

   ir_sum: VDD: 1.914% at the workload, 2.393% at 1.25 times (at most 3%)
   ir_sum: VSS: 2.120% at the workload, 2.651% at 1.25 times (at most 3%)
   ir_map: fvc_top VDD: worst 2.004 % of 0.7 V at 1.25 x the workload (1.604 % at 1.0 x, 195 mW solved) at u_slice3 (228.672, 236.703)
   ir_map: fvc_top VSS: worst 2.320 % of 0.7 V at 1.25 x the workload (1.856 % at 1.0 x, 195 mW solved) at u_slice2 (73.656, 237.087)

The scan flush traced the same 21 chains as release 1.3 (34,718 flops, the
longest 1,757), and the SLVT share is 9.1% in the slice and 5.4% at the top.

Hand-off views, MBIST on the netlists
-------------------------------------

``make handoff`` (7 min 23 s) wrote every view of both levels into
``build/handoff``; each SDC read back alone gave the sign-off's slacks (top
func setup +13.22 ps, hold +27.60 ps at SS). ``make handoff-check`` (7 min
53 s) gave, at SS with no input transition::

   GROUP lkp output ports 1 largest late difference -1.2 at lkp_ready, early 20.0 at lkp_ready
   GROUP fwd output ports 57 largest late difference -1.0 at fwd_handle[22], early 21.7 at fwd_handle[14]
   GROUP insp output ports 153 largest late difference -3.9 at insp_context[12], early 25.1 at insp_handle[15]
   GROUP inst output ports 1 largest late difference -2.0 at inst_ready, early 21.0 at inst_ready
   GROUP ahb output ports 34 largest late difference -1.7 at hrdata[11], early 13.4 at hrdata[31]
   GROUP nbr_out output ports 576 largest late difference -16.5 at nbr_out_data[286], early 12.7 at nbr_out_data[287]

and every input group within 0.05 ps. ``make handoff-check
HANDOFF_CHECK_CORNER=fast`` (6 min 12 s) gave the bus outputs' late difference
as -19.0 ps (``nbr_out_data[286]``) and every other output's within 3.1 ps.
With a buffer by each pin, the outputs other than the bus read within 3.9 ps of
flat timing on the late side (12.5 ps in release 1.3). The bus outputs' buffers
still drive about 133 um of M7 wire to the north edge, which the view lumps into the pin's
load, so they read up to 19.0 ps early, over the 15 ps of setup margin that the
integration notes asked for until now; the early side reads up to 25.1 ps late
(``insp_handle[15]``), 0.1 ps over the 25 ps of hold margin asked. The
integration notes now ask for 25 ps of setup margin on the bus outputs and
30 ps of hold margin on every output (runs/handoff-liberty-check.rst).

``make mbist-netlist`` (15 min 23 s; bench built in 743 s, clean run 74 s,
fault run 106 s) ended in ``MBIST NETLIST CLEAN PASS`` and ``MBIST NETLIST
FAULTS PASS`` with the fail maps 05000031 and 06120400, as in the earlier
releases.

Bad inputs
----------

``make checks-bad`` (19.6 minutes, beside the top's ``--release`` run) saw every
project check refuse its bad input, and the scan flush's own cases fail as they
should::

   PASS four_state refused it: four_state_reset: netlist: UNKNOWN lkp_ready first at cycle 1 after reset
   PASS slvt_share refused it: slvt_share: FAIL: SLVT share 73.8% is over 25%
   PASS slice_utilization refused it: slice_utilization: FAIL: utilization 101.52% is over 53%
   PASS bump_map refused it: bump_map: VDD point (68.646, 16.146) is on no VDD M9 strap
   PASS ir_sum refused it: ir_sum: FAIL: worst rail 3.050% is over 3%
   PASS ir_map refused it: ir_map: FAIL: tests/cases/ir_map_truncated/ir/VSS.voltage.csv does not end with a newline, so its last line may be cut
   PASS flat_timing refused it: flat_timing: func SS: ends in u_slice0: setup -363.0 hold 39.8 ps
   PASS flat_timing_clock refused it: FLAT_ERROR 1 registers have no clock arrival or more than one clock, such as _40530_/CLK
   PASS flat_timing_aim refused it: flat_timing: func FF: worst hold 2.7 ps is under the 6 ps aim
   PASS flat_timing_slew refused it: flat_timing: func SS: over the slew limit: u_dispatch.gen_slice[1].u_req_gate.u_icg/ENA  150.00  311.50 -161.50 (VIOLATED)

The slew case's first line is now the ICG enable, the worst pin under a 150 ps
limit on every pin. In release 1.3 it was ``scan_out[3]`` at 436.7 ps; the
outputs are now within 170.4 ps.

CI
--

``make ci`` ran in another fresh clone of commit 66de3a2 with an empty HOME
(``.ci/run``, 576 s, beside the slice flow) and passed 10 of 10.

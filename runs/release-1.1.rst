Release 1.1 (run rel-1.1): one clean ``make signoff`` at commit 5c1d47f
=========================================================================

Release 1.2 (runs/release-1.2.rst) replaces this release. Its flat figures
below were read with each level's SPEF on its own; read with the nets across
the slice edges joined, this layout holds +4.1 ps at FF inside ``u_slice0``
(run flat-1.1, runs/flat-join.rst).

Release 1.1 takes the top's flow changes of trials top-14 to top-16 (the ECO
reads its constraints after the extracted parasitics, 10 ps of hold in hand at
global routing and in the ECO, 46 ps on the bus inputs after the tree, and the
setup repair at global routing keeps the slew buffers; runs/top-16-slew-buffers.rst).
It was built once from a fresh clone of commit 5c1d47f with an empty
``build/`` (a link to a new folder), on the 15-core machine, by::

   make signoff                       # started 13:27:11, ended 16:59:46, exit 0
   signoff run signoff/fvc_slice.toml --release -j 6 --out build/signoff_release/fvc_slice
   signoff run signoff/fvc_top.toml --release -j 8 --out build/signoff_release/fvc_top
   make handoff; make handoff-check; make mbist-netlist

``make signoff`` took 12,755 s (3 h 33 min) of wall time. Trial top-16's
detailed route ran beside its slice flow for the first 70 minutes, so that 16
threads shared the 15 cores then:

============================== ========== ==========================================
step                           wall time  result
============================== ========== ==========================================
slice flow, synthesis to views 73 min     route 58 min (8 threads)
top flow, synthesis to GDS     91 min     route 70 min (8 threads); the slice's
                                          sign-off ran beside it (6 threads, 24 min)
top sign-off                   34 min     SIGNOFF PASS fvc_top, 30 passed
``make checks``                14 min     every check passed
============================== ========== ==========================================

Verdicts, from the logs::

   SIGNOFF PASS fvc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fvc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS four_state_rtl, four_state_netlist, slvt_slice, slvt_top, slice_utilization,
        bump_map, ir_sum, ir_map_slice_vdd, ir_map_slice_vss, ir_map_top_vdd,
        ir_map_top_vss, flat_timing, scan_flush
   MAKE_SIGNOFF_RC=0 WALL_S=12755

The sign-off figures, slice then top::

   figures: ... synth_cells=29736 die_area_um2=18444 core_area_um2=18269 cell_area_um2=4985.7 wire_length_um=2.1197e+05 power_mw=36.566 period_ns=0.8333 setup_slack_ns=0.008381 hold_slack_ns=0.00668 timed_endpoints=36688 exceptions=1 excepted_endpoints=0
   figures: ... synth_cells=25133 die_area_um2=91380 core_area_um2=88739 cell_area_um2=5286.8 wire_length_um=5.0626e+05 power_mw=193.65 period_ns=0.8333 setup_slack_ns=0.008748 hold_slack_ns=0.007704 timed_endpoints=36952 exceptions=8 excepted_endpoints=261 max_delays_ns=0.8333

The ``--release`` runs (28 and 38 minutes, side by side with ``make handoff``,
``make handoff-check`` and ``make mbist-netlist``) gave the same verdicts; every
item of their reports is the same as in ``make signoff``'s, and of the figures
only the simulator's run time differs::

   SIGNOFF PASS fvc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fvc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check passed on the figures of release 1.0 in ``runs/signoff.csv``,
which lie within its 2%. The top's changed figures were then recorded by
``signoff run signoff/fvc_top.toml --record --only placement,routing,power,slack``
on the same build (5 minutes; 8 figures written).

Against release 1.0
-------------------

Each item of the sign-off reports was compared with rel-1.0's (file paths
left out).

The slice differs by one cell: the ECO now takes the scan flop
``s4_verdict[22]`` from LVT to RVT, because it chooses its reference register
on the extracted clock wires. Its sign-off items and figures are the same but
for the minimum pulse width (``s4_verdict[22]`` at 346.4 ps at SS, where
rel-1.0 had ``clear_q`` at 350.6 ps) and the power in its fifth digit
(36.5664 mW against 36.5665 mW). The slice's timing views differ only in the
``scan_in[1]`` setup and hold tables.

The top's placement and tree are those of trial top-15, and its netlist and
ECO swaps are the same as trial top-16's, byte for byte. Against rel-1.0:

================================ ================== ==================
figure                           rel-1.0            rel-1.1
================================ ================== ==================
setup func SS, TT, FF            +14.6, +120.0,     +8.7, +114.8,
                                 +172.2 ps          +162.0 ps
hold func FF, TT, SS             +1.9, +14.5,       +7.7, +17.0,
                                 +27.6 ps           +28.3 ps
setup shift SS                   +507.9 ps          +502.8 ps
worst hold path at FF            ``fwd_verdict[5]`` ``data_q[90]`` of
                                 to ``u_init``      an inspection FIFO
                                 ``.slice_done_q``  entry to ``u_nbr_bus``
                                 ``[3]`` (SI)       ``.first_data_q[407]``
                                                    (SI)
worst slew at SS                 317.5 ps           319.7 ps
port registers from the mean     29.8 ps            31.2 ps
clock-pin slew at TT             26.0 ps            26.6 ps
placed cells                     32,864             33,292
power (workload, TT)             193.5 mW           193.7 mW
IR VDD, VSS (workload)           1.602%, 1.855%     1.602%, 1.855%
SLVT share                       5.7%               5.6%
================================ ================== ==================

The flat timing of ``make checks`` (``scripts/flat_timing final``)::

   flat_timing: func SS: worst setup 7.4 ps, worst hold 28.0 ps, total negative setup and hold 0.0 ps and 0.0 ps
   flat_timing: func FF: worst setup 193.4 ps, worst hold 4.8 ps, total negative setup and hold 0.0 ps and 0.0 ps
   flat_timing: shift SS: worst setup 343.9 ps, worst hold 28.0 ps, total negative setup and hold 0.0 ps and 0.0 ps
   flat_timing: shift FF: worst setup 2292.0 ps, worst hold 4.8 ps, total negative setup and hold 0.0 ps and 0.0 ps
   flat_timing: func SS: insertion clk all registers 34625 early 300.5 late 480.1 mean 378.8 skew 179.6
   flat_timing: func FF: insertion clk all registers 34625 early 180.7 late 298.6 mean 231.2 skew 117.9

The flat worst hold at FF is on the top's own path that the sign-off reads at
+7.7 ps. Both reports were read side by side: the data path is the same to
0.1 ps, and the launching clock arrives 2.9 ps earlier in the flat session.
The net ``clknet_leaf_8_clk``, which drives ``delaybuf_0_clk`` on that path and
``u_slice1``'s clock pin, loads ``clkbuf_leaf_8_clk`` with 6.3 fF there and
15.0 fF in the sign-off, so the leaf buffer is 1.5 ps faster and the next
buffer sees a sharper edge. That net crosses a slice edge; the flat script
reads each level's SPEF and counts 1,233 such nets as partly annotated. It does
not join the two parts. Read from the two SPEF files at FF, the net has
1.49 fF of wire in the top's part (``*D_NET`` total) and 5.97 fF in the
slice's (its ``clk`` net), and its three input pins (``delaybuf_0_clk`` and the
slice's two BUFx16f clock buffers) 2.7 fF each in the FF Liberty, about 15.6 fF
together: the sign-off's 15.0 fF (the top's part and the slice view's 11.4 fF
clock pin) is the closer reading, and the flat figure for this path is low.
The README lists it as open. Inside the slices, flat hold at FF is
+5.5 ps (the slice alone: +6.7 ps).

IR, from ``scripts/ir_sum`` and ``scripts/ir_map`` (the same figures as
rel-1.0; the top's maps are redrawn)::

   ir_sum: VDD: 1.913% at the workload, 2.391% at 1.25 times (at most 3%)
   ir_sum: VSS: 2.119% at the workload, 2.649% at 1.25 times (at most 3%)
   ir_map: fvc_top VDD: worst 2.003 % of 0.7 V at 1.25 x the workload (1.602 % at 1.0 x, 194 mW solved) at u_slice3 (228.672, 236.703)
   ir_map: fvc_top VSS: worst 2.318 % of 0.7 V at 1.25 x the workload (1.855 % at 1.0 x, 194 mW solved) at u_slice2 (73.656, 237.087)
   ir_map: fvc_slice VDD: worst 0.389 % of 0.7 V at 1.25 x the workload (0.3109 % at 1.0 x, 36.6 mW solved) at FILLER_216_1747 (94.662, 58.860)
   ir_map: fvc_slice VSS: worst 0.330 % of 0.7 V at 1.25 x the workload (0.2641 % at 1.0 x, 36.6 mW solved) at u_descriptor.u_macro (31.170, 21.072)

Hand-off views and MBIST on the netlists
----------------------------------------

``make handoff`` (9 min 44 s) wrote every view of both levels into
``build/handoff``; ``make handoff-check`` (9 min 18 s) gave differences between
the top's Liberty and flat timing within the margins that the integration notes
ask for (runs/handoff-liberty-check.rst, section On release 1.1). ``make
mbist-netlist`` (20 min) ended in ``MBIST NETLIST CLEAN PASS`` and ``MBIST
NETLIST FAULTS PASS`` with the same fail maps as in release 1.0
(runs/mbist-netlist.rst, section Run on release 1.1). All three ran beside the
``--release`` runs, so their times are longer than release 1.0's.

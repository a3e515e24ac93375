Release 1.2 (run rel-1.2): one clean ``make signoff`` at commit 6ae028a
=========================================================================

Release 1.2 takes trial top-17's change to the top's tree (a clock leaf beside
each slice's clk pin, runs/top-17-slice-clock-leaves.rst) and the flat timing
that reads one joined SPEF (runs/flat-join.rst). It was built once from a
fresh clone of commit 6ae028a with an empty ``build/`` (a link to a new
folder), on the 15-core machine, by::

   make signoff                       # started 18:59:27, ended 23:16:18, exit 0
   signoff run signoff/fvc_slice.toml --release -j 4 --out build/signoff_release/fvc_slice
   signoff run signoff/fvc_top.toml --release -j 4 --out build/signoff_release/fvc_top
   make handoff; make handoff-check; make mbist-netlist
   make checks-bad

``make signoff`` took 15,411 s (4 h 17 min) of wall time. For most of it other
runs shared the cores: trial top-17's detailed route and sign-off beside the
slice flow, ``make ci`` beside the top's flow, and the slice's ``--release``
run, the top's ``--release`` run and the hand-off beside the top's sign-off,
so every step took longer than in release 1.1:

============================== ========== ==========================================
step                           wall time  result
============================== ========== ==========================================
slice flow, synthesis to views 90 min     route 72 min (8 threads)
top flow, synthesis to GDS     105 min    route 80 min (8 threads); the slice's
                                          sign-off ran beside it (6 threads, 25 min)
top sign-off                   42 min     SIGNOFF PASS fvc_top, 30 passed
``make checks``                20 min     every check passed
============================== ========== ==========================================

Verdicts, from the logs::

   SIGNOFF PASS fvc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fvc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS four_state_rtl, four_state_netlist, slvt_slice, slvt_top, slice_utilization,
        bump_map, ir_sum, ir_map_slice_vdd, ir_map_slice_vss, ir_map_top_vdd,
        ir_map_top_vss, flat_timing, scan_flush
   MAKE_SIGNOFF_RC=0 WALL_S=15411

The sign-off figures, slice then top::

   figures: ... synth_cells=29736 die_area_um2=18444 core_area_um2=18269 cell_area_um2=4985.7 wire_length_um=2.1197e+05 power_mw=36.566 period_ns=0.8333 setup_slack_ns=0.008381 hold_slack_ns=0.00668 timed_endpoints=36688 exceptions=1 excepted_endpoints=0
   figures: ... synth_cells=25133 die_area_um2=91380 core_area_um2=88739 cell_area_um2=5280.7 wire_length_um=5.0607e+05 power_mw=193.62 period_ns=0.8333 setup_slack_ns=0.01382 hold_slack_ns=0.008573 timed_endpoints=36952 exceptions=8 excepted_endpoints=261 max_delays_ns=0.8333

The ``--release`` runs (35 and 79 minutes at 4 threads, the slice's beside the
top's flow, the top's beside its sign-off and the hand-off) gave the same
verdicts; every item of their reports is the same as in ``make signoff``'s but
the file paths in their texts, and of the figures only the simulator's run time
differs::

   SIGNOFF PASS fvc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fvc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check passed on release 1.1's figures in ``runs/signoff.csv``. The
top's changed figures were then recorded by ``signoff run signoff/fvc_top.toml
--record --only placement,routing,power,slack`` on the same build (6 minutes;
8 figures written, 5 of them changed: cell area, hold and setup slack, power and
wire length).

Against release 1.1
-------------------

The slice is release 1.1's: its final netlist and its three timing views are
the same byte for byte, and so is every figure of its sign-off report. The
top's final netlist is trial top-17's byte for byte, and its global route and
ECO logged the same figures. Against rel-1.1 (figures of the sign-off reports):

================================ ================== ==================
figure                           rel-1.1            rel-1.2
================================ ================== ==================
setup func SS, TT, FF            +8.7, +114.8,      +13.8, +124.6,
                                 +162.0 ps          +182.0 ps
hold func FF, TT, SS             +7.7, +17.0,       +8.6, +17.5,
                                 +28.3 ps           +25.0 ps
setup shift SS                   +502.8 ps          +447.8 ps
worst slew at SS                 319.7 ps           318.1 ps
                                 (``_25883_/Y``)    (``place6122/Y``)
port registers from the mean     31.2 ps            32.9 ps
clock-pin slew at TT             26.6 ps            26.9 ps
placed cells                     33,292             33,211
power (workload, TT)             193.7 mW           193.6 mW
IR VDD, VSS (workload)           1.602%, 1.855%     1.602%, 1.855%
SLVT share                       5.6%               5.6%
================================ ================== ==================

The flat timing of ``make checks`` (``scripts/flat_timing final``, one SPEF with
the nets across the slice edges joined)::

   flat_timing: func SS: worst setup 10.6 ps, worst hold 25.0 ps, total negative setup and hold 0.0 ps and 0.0 ps
   flat_timing: func SS: ends in top: setup 13.7 at u_fwd_arbiter.fwd_verdict[10]$_DFFE_PP_/D hold 25.0 at u_insp_arbiter.insp_signature[26]$_DFF_P_/D ps
   flat_timing: func FF: worst setup 182.4 ps, worst hold 6.7 ps, total negative setup and hold 0.0 ps and 0.0 ps
   flat_timing: func FF: ends in top: setup 182.4 at u_dispatch.ins_valid[2]$_SDFF_PN0_/D hold 7.2 at u_nbr_bus.first_data_q[407]$_DFF_P_/SI ps
   flat_timing: shift SS: worst setup 294.6 ps, worst hold 25.0 ps, total negative setup and hold 0.0 ps and 0.0 ps
   flat_timing: shift FF: worst setup 2291.6 ps, worst hold 6.7 ps, total negative setup and hold 0.0 ps and 0.0 ps
   flat_timing: func SS: insertion clk all registers 34625 early 326.9 late 484.4 mean 395.5 skew 157.5
   flat_timing: func FF: insertion clk all registers 34625 early 199.9 late 297.2 mean 244.0 skew 97.3

Each of the four slices holds +6.7 ps at FF inside, as the slice alone does.
The release 1.1 reading with the same script is run flat-1.1's (inside
``u_slice0`` +4.1 ps).

IR, from ``scripts/ir_sum`` and ``scripts/ir_map`` (the same drop figures as
rel-1.1)::

   ir_sum: VDD: 1.913% at the workload, 2.391% at 1.25 times (at most 3%)
   ir_sum: VSS: 2.119% at the workload, 2.649% at 1.25 times (at most 3%)
   ir_map: fvc_top VSS: worst 2.319 % of 0.7 V at 1.25 x the workload (1.855 % at 1.0 x, 194 mW solved) at u_slice2 (73.656, 237.087)

Hand-off views, MBIST on the netlists, bad inputs
-------------------------------------------------

``make handoff`` (9 min 30 s) wrote every view of both levels into
``build/handoff``; ``make handoff-check`` (10 min 57 s), whose flat side now
reads the joined SPEF, gave differences between the top's Liberty and flat
timing within the margins that the integration notes ask for
(runs/handoff-liberty-check.rst, section On release 1.2). ``make mbist-netlist``
(27 min) ended in ``MBIST NETLIST CLEAN PASS`` and ``MBIST NETLIST FAULTS PASS``
with the fail maps 05000031 and 06120400, as in releases 1.0 and 1.1.
``make checks-bad`` (15 minutes) saw every project check refuse its bad input,
flat timing's two cases included, which now read the joined SPEF::

   PASS flat_timing refused it: flat_timing: func SS: ends in u_slice0: setup -363.0 hold 39.8 ps
   PASS flat_timing_clock refused it: FLAT_ERROR 1 registers have no clock arrival or more than one clock, such as _40530_/CLK

Release 1.3 (run rel-1.3): one clean ``make signoff`` at commit c39c115
=========================================================================

Release 1.3 takes trial top-18's change (runs/top-18-slice-input-slew.rst):
each level's Liberty views give every data input a 200 ps transition budget as
its ``max_transition`` and give its setup and hold as tables over its
transition, and flat timing holds every pin to its library's slew and
capacitance limits, which release 1.2 broke at 154 pins inside the slices. It
was built once from a fresh clone of commit c39c115 with an empty ``build/``
(a link to a new folder), on the 15-core machine, by::

   make signoff                       # started 06:14:46, ended 10:57:09, exit 0
   signoff run signoff/fvc_slice.toml --release -j 4 --out build/signoff_release/fvc_slice
   signoff run signoff/fvc_top.toml --release -j 4 --out build/signoff_release/fvc_top
   make handoff; make handoff-check; make mbist-netlist
   make handoff-check HANDOFF_CHECK_TRANSITION=150
   make checks-bad

``make signoff`` took 16,943 s (4 h 42 min) of wall time. Other runs shared the
cores for most of it: trial top-18's detailed route and sign-off and its flat
timing beside the slice flow, ``make ci`` and the slice's ``--release`` run
beside the top's flow, and the top's ``--release`` run and the hand-off beside
the top's sign-off and ``make checks``:

============================== ========== ==========================================
step                           wall time  result
============================== ========== ==========================================
slice flow, synthesis to views 95 min     route 73 min (8 threads)
top flow, synthesis to GDS     125 min    route 94 min (8 threads); the slice's
                                          sign-off ran beside it (6 threads)
top sign-off                   43 min     SIGNOFF PASS fvc_top, 30 passed
``make checks``                19 min     every check passed
============================== ========== ==========================================

Verdicts, from the logs::

   SIGNOFF PASS fvc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fvc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS four_state_rtl, four_state_netlist, slvt_slice, slvt_top, slice_utilization,
        bump_map, ir_sum, ir_map_slice_vdd, ir_map_slice_vss, ir_map_top_vdd,
        ir_map_top_vss, flat_timing, scan_flush
   MAKE_SIGNOFF_RC=0 WALL_S=16943

The ``--release`` runs (54 and 81 minutes at 4 threads, the slice's beside the
top's flow, the top's beside its sign-off, the checks and the hand-off) gave the
same verdicts::

   SIGNOFF PASS fvc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fvc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check passed on release 1.2's figures in ``runs/signoff.csv``. The
top's changed figures were then recorded by ``signoff run signoff/fvc_top.toml
--record --only placement,routing,power,slack`` on the same build (10 minutes;
5 figures changed: cell area, hold and setup slack, power and wire length).

The slice is release 1.2's: its final netlist is the same byte for byte, and
every figure of its sign-off report is the same but the simulator's run time.
Only its three timing views differ, by the tables and the limit. The top's
final netlist is trial top-18's byte for byte, and its global route and ECO
logged the same figures. Against rel-1.2 (figures of the sign-off reports):

================================ ================== ==================
figure                           rel-1.2            rel-1.3
================================ ================== ==================
setup func SS, TT, FF            +13.8, +124.6,     +17.9, +122.1,
                                 +182.0 ps          +182.0 ps
hold func FF, TT, SS             +8.6, +17.5,       +7.0, +17.2,
                                 +25.0 ps           +29.2 ps
setup shift SS                   +447.8 ps          +288.2 ps
worst slew at SS                 318.1 ps           291.4 ps
                                 (``place6122/Y``)  (``_30624_/A``)
port registers from the mean     32.9 ps            31.3 ps
clock-pin slew at TT             26.9 ps            29.4 ps
placed cells                     33,211             34,090
power (workload, TT)             193.6 mW           194.0 mW
IR VDD, VSS (workload)           1.602%, 1.855%     1.603%, 1.856%
SLVT share                       5.6%               5.5%
================================ ================== ==================

The flat timing of ``make checks`` (``scripts/flat_timing final``, one SPEF with
the nets across the slice edges joined)::

   flat_timing: func SS: worst setup 10.8 ps, worst hold 28.0 ps, total negative setup and hold 0.0 ps and 0.0 ps
   flat_timing: func SS: ends in top: setup 12.8 at u_fwd_arbiter.fwd_verdict[31]$_DFFE_PP_/D hold 29.2 at u_csr.addr_q[5]$_DFFE_PP_/SI ps
   flat_timing: func SS: slew over the limit at 0 pins, worst _30624_/A 291.36 against 320.00
   flat_timing: func FF: worst setup 183.7 ps, worst hold 6.7 ps, total negative setup and hold 0.0 ps and 0.0 ps
   flat_timing: func FF: ends in top: setup 183.7 at u_insp_arbiter.u_out_gate.u_icg/ENA hold 7.3 at u_counters.written_value_q[117]$_DFF_P_/SI ps
   flat_timing: func FF: slew over the limit at 0 pins, worst u_slice0/_48571_/A 296.92 against 320.00
   flat_timing: shift SS: worst setup 162.8 ps, worst hold 28.0 ps, total negative setup and hold 0.0 ps and 0.0 ps
   flat_timing: shift FF: worst setup 2372.1 ps, worst hold 6.7 ps, total negative setup and hold 0.0 ps and 0.0 ps
   flat_timing: func SS: insertion clk top registers 6513 early 364.6 late 486.2 mean 423.4 skew 121.6
   flat_timing: func SS: insertion clk all registers 34625 early 326.0 late 486.2 mean 395.4 skew 160.2
   flat_timing: func SS: insertion hclk all registers 93 early 86.5 late 102.9 mean 94.6 skew 16.4
   flat_timing: func FF: insertion clk top registers 6513 early 224.4 late 308.8 mean 260.8 skew 84.4
   flat_timing: func FF: insertion clk all registers 34625 early 199.3 late 308.8 mean 243.6 skew 109.5
   flat_timing: func FF: insertion hclk all registers 93 early 52.4 late 63.1 mean 57.7 skew 10.7
   flat_timing: PASS

Each of the four slices holds +6.7 ps at FF inside, as the slice alone does,
and no capacitance is over a limit at either corner.

IR, from ``scripts/ir_sum`` and ``scripts/ir_map``::

   ir_sum: VDD: 1.914% at the workload, 2.392% at 1.25 times (at most 3%)
   ir_sum: VSS: 2.120% at the workload, 2.650% at 1.25 times (at most 3%)
   ir_map: fvc_top VDD: worst 2.003 % of 0.7 V at 1.25 x the workload (1.603 % at 1.0 x, 194 mW solved) at u_slice3 (228.672, 236.703)
   ir_map: fvc_top VSS: worst 2.319 % of 0.7 V at 1.25 x the workload (1.856 % at 1.0 x, 194 mW solved) at u_slice2 (73.656, 237.087)

The scan flush traced the same 21 chains as release 1.2 (34,718 flops, the
longest 1,757), and the SLVT share is 9.1% in the slice and 5.5% at the top.

Hand-off views, MBIST on the netlists
-------------------------------------

``make handoff`` (13 min 47 s) wrote every view of both levels into
``build/handoff``, each Liberty view joined from four written at 0, 50, 100
and 200 ps of input transition. ``make handoff-check`` (11 min) gave, at SS
with no input transition::

   GROUP lkp output ports 1 largest late difference -5.4 at lkp_ready, early 13.8 at lkp_ready
   GROUP fwd output ports 57 largest late difference -12.5 at fwd_verdict[28], early 20.2 at fwd_valid
   GROUP insp output ports 153 largest late difference -4.6 at insp_context[12], early 24.1 at insp_handle[17]
   GROUP inst output ports 1 largest late difference -1.7 at inst_ready, early 20.4 at inst_ready
   GROUP ahb output ports 34 largest late difference -8.9 at hrdata[12], early 8.1 at hresp
   GROUP nbr_out output ports 576 largest late difference -11.4 at nbr_out_data[286], early 14.7 at nbr_out_data[298]

and every input group within 0.05 ps. The outputs stay within the 15 ps of
setup and 25 ps of hold margin that the integration notes ask for.
``make mbist-netlist`` (27 min) ended in ``MBIST NETLIST CLEAN PASS`` and
``MBIST NETLIST FAULTS PASS`` with the fail maps 05000031 and 06120400, as in
the earlier releases.

Bad inputs
----------

``make checks-bad`` (29 minutes, beside the top's ``--release`` run) saw every
project check refuse its bad input, the new flat slew case included::

   PASS flat_timing refused it: flat_timing: func SS: ends in u_slice0: setup -363.0 hold 39.8 ps
   PASS flat_timing_clock refused it: FLAT_ERROR 1 registers have no clock arrival or more than one clock, such as _40530_/CLK
   PASS flat_timing_aim refused it: flat_timing: func FF: worst hold 2.7 ps is under the 6 ps aim
   PASS flat_timing_slew refused it: flat_timing: func SS: over the slew limit: scan_out[3]                           150.00  436.71 -286.71 (VIOLATED)

The slew case's first line names an output port: under a 150 ps limit on every
pin, ``scan_out[3]`` reads 436.7 ps at SS into its 10 fF load. No limit applies
to the top's output ports in the project's constraints, so the real check does
not judge it.

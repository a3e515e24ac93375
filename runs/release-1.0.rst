Release 1.0 (run rel-1.0): one clean ``make signoff`` at commit c4b30a2
=========================================================================

Release 1.1 (runs/release-1.1.rst) replaced this release, and release 1.2
(runs/release-1.2.rst) replaces that.

The release was built once from a fresh clone of commit c4b30a2 with an empty
``build/`` (a link to a new folder), on the 15-core machine, by::

   make signoff                       # started 06:19:18, ended 09:57:42, exit 0
   signoff run signoff/fvc_slice.toml --release -j 6 --out build/signoff_release/fvc_slice
   signoff run signoff/fvc_top.toml --release -j 8 --out build/signoff_release/fvc_top
   make handoff; make handoff-check; make mbist-netlist

``make signoff`` took 13,104 s (3 h 38 min) of wall time:

============================== ========== ==========================================
step                           wall time  result
============================== ========== ==========================================
slice flow, synthesis to views 76 min     route 60 min (8 threads)
top flow, synthesis to GDS     95 min     route 73 min (8 threads); the slice's
                                          sign-off ran beside it (6 threads, 24 min)
top sign-off                   35 min     SIGNOFF PASS fvc_top, 30 passed
``make checks``                12 min     every check passed
============================== ========== ==========================================

Verdicts, from the logs::

   SIGNOFF PASS fvc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fvc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS four_state_rtl, four_state_netlist, slvt_slice, slvt_top, slice_utilization,
        bump_map, ir_sum, ir_map_slice_vdd, ir_map_slice_vss, ir_map_top_vdd,
        ir_map_top_vss, flat_timing, scan_flush
   MAKE_SIGNOFF_RC=0 WALL_S=13104

The ``--release`` runs (25 and 31 minutes) gave the same verdicts, with the same
figures::

   SIGNOFF PASS fvc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fvc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The sign-off figures, slice then top::

   figures: ... synth_cells=29736 die_area_um2=18444 core_area_um2=18269 cell_area_um2=4985.7 wire_length_um=2.1197e+05 power_mw=36.566 period_ns=0.8333 setup_slack_ns=0.008381 hold_slack_ns=0.00668 timed_endpoints=36688 exceptions=1 excepted_endpoints=0
   figures: ... synth_cells=25133 die_area_um2=91380 core_area_um2=88739 cell_area_um2=5255.1 wire_length_um=5.0507e+05 power_mw=193.52 period_ns=0.8333 setup_slack_ns=0.014646 hold_slack_ns=0.001922 timed_endpoints=36952 exceptions=8 excepted_endpoints=261 max_delays_ns=0.8333

Against the stage-by-stage builds
---------------------------------

Each item of the sign-off reports of slice-12 and top-11 (247 and 273 items,
file paths left out) was compared with rel-1.0's: every one is the same. Rel-1.0's
reports add the ``record`` check's 18 and 19 items, which those runs did not
make because they wrote ``runs/signoff.csv``; of the figures, only the
simulator's run time differs. Both levels' final
netlists, the slice's three timing views and its LEF, the bump map, the two
layout pictures and the four IR maps are the same files byte for byte; the
synthesized netlists differ only in the source paths that they cite (the clone's
folder), and the GDS and database files were not compared. So the
README's figures stand, and their run and commit are now rel-1.0 and c4b30a2.

The flat timing of ``make checks`` (``scripts/flat_timing final``)::

   flat_timing: func SS: worst setup 8.5 ps, worst hold 27.1 ps, total negative setup and hold 0.0 ps and 0.0 ps
   flat_timing: func FF: worst setup 172.5 ps, worst hold 1.6 ps, total negative setup and hold 0.0 ps and 0.0 ps
   flat_timing: shift SS: worst setup 352.2 ps, worst hold 27.1 ps, total negative setup and hold 0.0 ps and 0.0 ps
   flat_timing: shift FF: worst setup 2279.3 ps, worst hold 1.6 ps, total negative setup and hold 0.0 ps and 0.0 ps
   flat_timing: func SS: insertion clk all registers 34625 early 300.6 late 478.5 mean 377.8 skew 177.8
   flat_timing: func FF: insertion clk all registers 34625 early 180.8 late 297.0 mean 230.5 skew 116.2

IR, from ``scripts/ir_sum`` and ``scripts/ir_map``::

   ir_sum: VDD: 1.913% at the workload, 2.391% at 1.25 times (at most 3%)
   ir_sum: VSS: 2.119% at the workload, 2.649% at 1.25 times (at most 3%)
   ir_map: fvc_top VDD: worst 2.003 % of 0.7 V at 1.25 x the workload (1.602 % at 1.0 x, 194 mW solved) at u_slice3 (228.672, 236.703)
   ir_map: fvc_top VSS: worst 2.318 % of 0.7 V at 1.25 x the workload (1.855 % at 1.0 x, 194 mW solved) at u_slice2 (73.656, 237.087)
   ir_map: fvc_slice VDD: worst 0.389 % of 0.7 V at 1.25 x the workload (0.3109 % at 1.0 x, 36.6 mW solved) at FILLER_216_1747 (94.662, 58.860)
   ir_map: fvc_slice VSS: worst 0.330 % of 0.7 V at 1.25 x the workload (0.2641 % at 1.0 x, 36.6 mW solved) at u_descriptor.u_macro (31.170, 21.072)

Hand-off views and MBIST on the netlists
----------------------------------------

``make handoff`` (6 min 30 s) wrote every view of both levels into
``build/handoff``; ``make handoff-check`` (6 min) gave the same differences
between the top's Liberty and flat timing as on top-11
(runs/handoff-liberty-check.rst, section On release 1.0). ``make
mbist-netlist`` (17 min) ended in ``MBIST NETLIST CLEAN PASS`` and ``MBIST
NETLIST FAULTS PASS`` with the same fail maps as on top-11
(runs/mbist-netlist.rst, section Run on release 1.0).

Beside the release
------------------

Two trials ran beside the release on other cores, in build folders of their
own: top-13 and top-14, on the top's hold margin (their records). Neither
touched the release's build.

Top 16 (trial): top-15's settings, and setup repair keeps the slew buffers
=============================================================================

Top-15 met the 6 ps hold aim at FF (+7.6 ps) but failed the sign-off's
electrical check: 21 ``scan_en`` pins of ``u_fwd_arbiter.gen_fifo[3]`` reached
337.5 ps of slew at SS against 320 ps (runs/top-15-bus-hold-margin.rst). A
probe session on top-15's final database with the sign-off's SS parasitics
traced them to one net. In the release build the scan-enable pins of that FIFO
hang on two buffers of 47 and 48 loads (``place7613`` and ``place7614``, both
BUFx5). In top-15 ``place7613`` is gone and ``place7614``, sized to BUFx6f in
SLVT, drives all 94. The setup repair at global routing had removed it: its
move list starts with UnbufferMove, and it ran after the slew repair, so no
slew repair saw the merged net again. The global route's own count against the
limit (FLW-0934) read no pin over 320 ps, so that estimate was about 5% low
on the routed wires. Top-15's record named
``place7610`` and ``place7612`` as the branch's buffers; the probe shows
``place7614`` driving the worst pin (``gen_entry[0].data_q[44]``), and the
other 20 were not traced one by one.

Two changes went into ``flow/fvc_top/global_route.tcl``:

- the setup repair runs with ``-skip_buffer_removal``, so the buffers that the
  slew repair has just placed stay;
- ``repair_design`` runs once more after the setup and hold repair, for the nets
  that hold buffers and resized cells changed.

A first global route with the second change alone kept the removal and only
sized ``place7614`` up to BUFx8 in LVT. With that cell put into top-15's final
database, the same probe read 321.6 ps at SS on top-15's extracted wires, so
the second change alone would not have passed. Why ``repair_design``, with its
20% slew margin, let that size pass is not traced.
With both changes, ``place7613`` stays and the FIFO's pins are back on two
buffers of 47 and 48 loads. The second ``repair_design`` found 32 pins over
the limit less its margin and changed no cell.

The trial ran the global route and the later stages in a build folder of its
own, on top-15's tree (the same placement and tree as top-15, since only
``global_route.tcl`` changed), at 8 threads, with the release's slice. It then
ran the sign-off's timing, electrical and clock groups (``signoff run
signoff/fvc_top.toml --only timing,electrical,clocks -j 3``, 17 minutes), not
a whole sign-off: the clean build of the release that followed is the whole
run (runs/release-1.1.rst).

================================ ================ ================
figure                           top-15 (trial)   top-16 (trial)
================================ ================ ================
buffers removed by setup repair  5                0
  at global routing
setup SS and hold FF at global   +10.1, -6.0 ps   +10.1, -6.0 ps
route (bus bits not yet routed)
router violations, first to last 11,797 to 1      11,607 to 1
router check without blockages   no marker        no marker
ECO: before, slew misses         45               7
ECO swaps                        166              177
ECO: setup SS, hold FF, slew     +9.6, +7.6 ps,   +6.6, +7.7 ps,
                                 21 misses        0 misses
sign-off: setup SS, hold FF      +12.5, +7.6 ps   +8.7, +7.7 ps
sign-off: worst slew at SS       337.5 ps         319.7 ps
                                 (limit 320)      (``_25883_/Y``)
cells (tap, fill, decap out)     33,287           33,292
================================ ================ ================

The sign-off's groups, from the log::

   PASS  parasitics   3 of 3 items passed, 144 s
   PASS  electrical   13 of 13 items passed, 144 s
   PASS  corners      11 of 11 items passed, 145 s
   PASS  slack        36 of 36 items passed, 145 s
   PASS  exceptions   3 of 3 items passed, 1014 s
   PASS  constrained  19 of 19 items passed, 1014 s
   PASS  clocks       16 of 16 items passed, 1014 s
   PASS  sdc          23 of 23 items passed, 1017 s
   figures: period_ns=0.8333 setup_slack_ns=0.008748 hold_slack_ns=0.007704 ...
   SIGNOFF PARTIAL fvc_top (not signed off): 8 passed; not run: ...

Hold at FF meets the 6 ps aim by 1.7 ps, on the path from
``u_insp_arbiter.gen_fifo[1].u_fifo.gen_entry[1].data_q[90]`` to the scan input
of ``u_nbr_bus.first_data_q[407]``; setup at SS is +8.7 ps
(``fwd_ready`` to ``u_fwd_arbiter.slice_credit[0]``). The worst slew at SS is
0.3 ps inside the limit, on ``_25883_/Y`` (the release had 317.5 ps on
``_25939_/Y``); the ECO mends slew misses by the driver's threshold voltage
against the limit itself, with no margin. These settings went into the flow
at commit 5c1d47f, and the release build that followed took them.

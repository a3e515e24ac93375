Top 13 (trial): the ECO held to 10 ps of hold on top of top-12
===============================================================

The third attempt at the top's hold margin of 6 ps at FF. Top-12 had held the
scan path of top-11 by repairing hold at global routing with 10 ps in hand,
but its sign-off read the neighbour bus inputs 4 ps worse than the ECO did,
and the ECO stops at its margin. This trial kept top-12's global-route
setting and raised the ECO's hold margin from 6 to 10 ps
(``ECO_HOLD_MARGIN`` in ``mk/flow_top.mk``), to cover that difference. It ran
from global routing on top-11's tree, in a build folder of its own, at 4
threads (the release run had the other cores), then through a whole sign-off
at 6 threads. The change is not in the flow.

================================ ================ ================
figure                           top-12 (trial)   top-13 (trial)
================================ ================ ================
hold buffers at global routing   95               95
router violations, last to first 11,501 to 1      11,501 to 1
router check without blockages   no marker        no marker
ECO swaps                        16               145
ECO: setup SS, hold FF           +9.1, +6.2 ps    +9.1, +6.6 ps
sign-off: setup SS, hold FF      +17.6, +2.2 ps   +17.6, +3.3 ps
sign-off: worst hold path        ``nbr_in_data``  ``nbr_in_data[426]``
                                 ``[415]``        to its first register
cells (tap, fill, decap out)     32,948           32,948
================================ ================ ================

At 4 threads the router gave the same counts as top-12 at 8. The ECO's worst
hold, +6.6 ps, is the path into ``u_init.slice_done_q[3]``, whose cells are
all on the slowest threshold voltage; the ECO's report of endpoints under its
margin lists only that path and ``bist_fail_q[3]`` (+9.7 ps), so it read every
bus input at 10 ps or more, and the sign-off read ``nbr_in_data[426]`` at +3.3 ps. The miss of
6 ps stands after three attempts (top-11, top-12, top-13).

Sign-off (``signoff run signoff/fvc_top.toml -j 6 --out ...``, 40 minutes)
ended in SIGNOFF FAIL on two checks that the trial's folder caused, not the
layout: ``levels`` (the folder held no sign-off run of the slice, so no run of
its own had judged the slice's GDS) and ``record`` (without that run the power
check counted no slice power: 47.3 mW against the recorded 193.5 mW). The
other 28 checks passed::

   figures: ... power_mw=47.252 ... setup_slack_ns=0.017621 hold_slack_ns=0.003282 ...
   SIGNOFF FAIL fvc_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

Cause of the difference
-----------------------

The port budgets count from a reference register that the constraints'
``at_mean_arrival`` picks when the SDC is read: the register whose clock
arrival lies nearest the mean. ``flow/common/vt_eco.tcl`` read its SDC before
the extracted parasitics, so it picked the register on the estimated clock
wires. A probe session on this trial's ECO database, in the ECO's order,
picked ``u_dispatch.gen_slice[0].signature_q[24]``, whose extracted arrival at
FF lies 7.7 ps after the mean (early edge 247.1 ps), and read
``nbr_in_data[426]`` at +10.2 ps. Read after the parasitics with both
corners loaded, it picked ``u_insp_arbiter.spare_signature_q[32]`` (early
edge 241.9 ps) and read +5.0 ps. The sign-off, one corner at a time, picks
``u_fwd_arbiter.gen_fifo[1].u_fifo.gen_entry[0].data_q[26]`` at FF (early
edge 240.2 ps) and reads +3.3 ps. On top-11's layout both sessions happened to
pick registers of the same arrival, which is why the ECO and the sign-off
agreed there (probe +4.3 ps, sign-off +4.0 ps on ``nbr_in_data[415]``).

The fix, the constraints read after the parasitics in the ECO, is tried in
run top-14 (runs/top-14-eco-reference.rst).

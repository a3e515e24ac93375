Top 12 (trial): hold repair at global routing with 10 ps in hand
================================================================

Top-11's ECO ended with hold at +1.9 ps at FF, short of the 6 ps that it aims
at, on a scan path whose two flops were already on the slowest threshold
voltage. Only a buffer adds delay there, so this trial raised the hold margin
of the repair after global routing from 5 to 10 ps
(``flow/fvc_top/global_route.tcl``) and took top-11's flow from there, in a
build folder of its own and at 8 threads, then through the whole sign-off.
The change is not in the flow: the trial did not reach its aim.

================================ ================ ================
figure                           top-11           top-12 (trial)
================================ ================ ================
hold buffers at global routing   11               95
router violations, last to first 11,450 to 1      11,501 to 1
router check without blockages   no marker        no marker
ECO swaps                        20               16
ECO: setup SS, hold FF           +14.6, +1.9 ps   +9.1, +6.2 ps
sign-off: setup SS, hold FF      +14.6, +1.9 ps   +17.6, +2.2 ps
sign-off: worst hold path        scan input of    ``nbr_in_data[415]`` to
                                 ``u_init``       its first bus register
================================ ================ ================

The route left the same single marker as top-11 (``net7726`` on M4 beside
the blockage at ``u_slice3``), which ``top-drc`` clears by taking the
blockages out. The scan path of top-11 now holds with room, but the sign-off
reads the neighbour bus inputs about 4 ps worse than the ECO's worst hold,
so the ECO left the swappable buffers on that path (``place7543``, a
``BUFx3`` on LVT) alone. We have not traced the difference. The two sessions
extract the parasitics each on their own, and each takes the port budget
from the mean clock arrival that it computes itself (the sign-off's
reference register is clocked at 240.2 ps, early, at FF).

A third attempt would hold the ECO to a larger margin on the bus inputs, or
time them against the sign-off's reference. It has not been run.

The trial's whole sign-off passed (34 minutes)::

   SIGNOFF PASS fvc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... setup_slack_ns=0.017621 hold_slack_ns=0.002201 ...

Its setup at SS (+17.6 ps against +14.6 ps) and hold at FF (+2.2 against
+1.9 ps) are both a little better than top-11's, but neither reaches the
ECO's aim, and the layout and its records would all change, so the flow
stays at top-11.

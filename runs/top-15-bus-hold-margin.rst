Top 15 (trial): 46 ps of bus hold margin after the tree, with top-14's ECO
===========================================================================

Top-14 left the neighbour bus inputs at +5.7 ps of hold at FF, with every cell
on their paths already slowed by the ECO. The flow repairs those paths once,
after the clock tree, with 40 ps in hand on placement's estimate, because that
estimate reads the bus wires 8 to 44 ps slower than the routed M7
(``flow/fvc_top/post_cts.tcl``). This trial raised that margin to 46 ps and
kept top-14's other settings (the ECO reads its SDC after the parasitics,
hold repair at global routing with 10 ps in hand, ECO hold margin 10 ps). It
ran from the tree on the release build's placed top, in a build folder of its
own at 8 threads (with the release's slice and its sign-off folder), then
through a whole sign-off at 8 threads. The change is not in the flow.

================================ ================ ================
figure                           top-14 (trial)   top-15 (trial)
================================ ================ ================
hold buffers after the tree      3,710            4,042
hold buffers at global routing   95               102
router violations, last to first 11,501 to 1      11,797 to 1
router check without blockages   no marker        no marker
ECO: before, slew misses         10               45
ECO swaps                        257              166
ECO: setup SS, hold FF, slew     +17.6, +6.6 ps,  +9.6, +7.6 ps,
                                 0 misses         21 misses
sign-off: setup SS, hold FF      +17.6, +5.7 ps   +12.5, +7.6 ps
sign-off: worst hold path        ``nbr_in_data``  ``u_insp_arbiter``
                                 ``[415]``        to ``u_nbr_bus``
                                                  ``.first_data_q``
                                                  ``[407]``
sign-off: electrical             pass             21 pins over the
                                                  slew limit at SS
cells (tap, fill, decap out)     32,948           33,287
================================ ================ ================

Hold at FF now meets the 6 ps aim by 1.6 ps, but the layout breaks the slew
limit: 21 pins on one ``scan_en`` branch in ``u_fwd_arbiter``'s fourth FIFO,
behind the buffers ``place7610`` and ``place7612``, reach 337.5 ps at SS
against 320 ps (the same pins in func and shift). With 332 more hold buffers
the placement changed, and we have not traced why this branch's drivers came
out weaker; the ECO can only take a driver's threshold voltage one step
faster, which left 21 of its 45 misses. So the
trial does not sign off::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 21 pins over; worst u_fwd_arbiter.gen_fifo[3].u_fifo.gen_entry[0].data_q[44]$_DFF_P_/SE 0.3375 ns (at most 0.32), ...
           fail slew/shift/SS: 21 pins over; ...

The sign-off ran to its end (35 minutes); every other check passed, the
``levels`` and ``record`` checks among them, and the DRC deck found nothing::

   figures: ... cell_area_um2=5286.2 wire_length_um=5.0623e+05 power_mw=193.65 period_ns=0.8333 setup_slack_ns=0.012539 hold_slack_ns=0.007628 ...
   SIGNOFF FAIL fvc_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

A sixth attempt would take this trial's settings and repair the design's slew
with margin once more at global routing, where buffers can still be added;
it has not been run.

Top 14 (trial): the ECO reads its constraints after the parasitics
==================================================================

Run top-13 found why the ECO read the neighbour bus inputs' hold better than
the sign-off: ``flow/common/vt_eco.tcl`` read the SDC before the extracted
parasitics, so that ``at_mean_arrival`` chose the port budgets' reference
register on estimated clock wires, one that the extracted tree clocks 7.7 ps
after the mean at FF (runs/top-13-eco-hold-margin.rst). This trial moved the
SDC after ``read_spef`` in the ECO and kept top-13's other settings (hold
repair at global routing with 10 ps in hand, ECO hold margin 10 ps). It ran
the ECO and the stages after it on top-13's routed database, in a build
folder of its own at 4 threads, then a whole sign-off at 6 threads, with a
copy of the release run's slice sign-off folder beside it. The change is not in the flow.

================================ ================ ================
figure                           top-13 (trial)   top-14 (trial)
================================ ================ ================
ECO reference register (clk)     chosen on        chosen on
                                 estimated wires  extracted wires
ECO swaps                        145              257
ECO: setup SS, hold FF           +9.1, +6.6 ps    +17.6, +6.6 ps
ECO: worst bus input (hold FF)   10 ps or more    +7.4 ps, ``[415]``
sign-off: setup SS, hold FF      +17.6, +3.3 ps   +17.6, +5.7 ps
sign-off: worst hold path        ``nbr_in_data``  ``nbr_in_data[415]``
                                 ``[426]``
cells (tap, fill, decap out)     32,948           32,948
================================ ================ ================

The ECO now sees the bus inputs below its margin (+7.4 to +9.3 ps on nine
of them) and slows their cells as far as its rules allow; the sign-off reads
the worst of them 1.65 ps lower, at +5.7 ps, because with both corners loaded
the ECO still picks a reference register (early edge 241.9 ps at FF) other
than the one the sign-off picks at FF alone (240.2 ps). ``u_init.slice_done_q[3]``
stays at +6.6 ps with every cell on the slowest threshold voltage. The ECO's
setup figure now equals the sign-off's too (+17.6 ps, where top-13's ECO read
+9.1 ps), which also came from the reference register.

Against the release's top-11 layout this trial gains 3.8 ps of hold at FF and
3.0 ps of setup at SS, and still misses the 6 ps aim by 0.3 ps. Taking it into
the flow changes ``vt_eco.tcl``, which the slice's ECO runs too, so it needs
both levels built again and a new sign-off; that has not been done. A swap-only
ECO cannot add more on the bus inputs: the next step is hold repair of the bus
inputs at global routing against the routed M7 wires, which the flow leaves
out today because the bus bits are held back from that route.

The sign-off (``signoff run signoff/fvc_top.toml -j 6 --out ...``, 35 minutes)
passed 28 checks and failed the same two as top-13's, for the same reason:
the copied slice sign-off had judged the release build's slice GDS, another
file than the one in the trial folder (slice-12's build), so ``levels`` found
no run of the slice's own for it and the power check counted no slice power::

   figures: ... power_mw=47.244 ... setup_slack_ns=0.017621 hold_slack_ns=0.005688 ...
   SIGNOFF FAIL fvc_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults
